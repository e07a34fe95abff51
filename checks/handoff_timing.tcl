set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set design cowfish_tcu

# VIEWS
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells macros
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}
read_verilog $handoff/$design.v
link_design $design
read_sdc $handoff/$mode.sdc
read_spef $handoff/${design}_$corner.spef

# CHECKS
# On-chip variation with the constraints' derates, and the recovery, removal and clock
# gating checks, as the sign-off timing counts them.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACK
report_parasitic_annotation
proc worst_to_outputs {side} {
    set ends [find_timing_paths -path_delay $side -to [all_outputs] -sort_by_slack -group_path_count 1]
    if {![llength $ends]} { return none }
    format %.6f [get_property [lindex $ends 0] slack]
}
puts "slack $mode $corner setup [format %.6f [worst_slack -max]] hold [format %.6f [worst_slack -min]]\
 output_setup [worst_to_outputs max] output_hold [worst_to_outputs min]"
