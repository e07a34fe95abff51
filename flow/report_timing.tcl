set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)

# LIBRARIES
# One corner a session, as sign-off times them.
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells macros
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$macros.lib
}

# DESIGN
read_db $::env(DB)
set ::clock_tree_built $::env(TREE)
read_sdc $::env(SDC)
source $kit/setRC.tcl
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing }
}

# SUMMARY
puts "TIMING $::env(MODE) $corner"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# PATHS
report_checks -path_delay max -group_path_count 30 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -group_path_count 3
report_checks -path_delay min -group_path_count 30 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 3 -group_path_count 2
if {$::env(TREE)} { report_clock_skew }
