# A picture of a layout for the records, from its DEF.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

# Microns per pixel: 1.5 by default, or what gives the die the asked height in pixels.
set resolution 1.5
if {[info exists ::env(HEIGHT)]} {
    set die [[ord::get_db_block] getDieArea]
    set resolution [expr {([$die yMax] - [$die yMin]) / double([[ord::get_db_block] getDbUnitsPerMicron]) / $::env(HEIGHT)}]
}
save_image -resolution $resolution $::env(PNG)
