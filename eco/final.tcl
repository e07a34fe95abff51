# The ECO's DEF as a database and a netlist for the flow's last steps and the hand-off
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) { read_lef $::env(SRAM_DIR)/lef/$macro.lef }
read_def $::env(ECO_DEF)
write_db $::env(ECO_DB)
write_verilog $::env(ECO_NETLIST)
