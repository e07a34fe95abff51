set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)
set design cowfish_tcu

# VIEWS
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macros.lib
}
read_verilog $handoff/$design.v
link_design $design
read_sdc $handoff/${mode}_$corner.sdc
read_spef $handoff/${design}_$corner.spef

# CHECKS
# On-chip variation with the constraints' derates, and the recovery, removal and clock
# gating checks, as the sign-off timing counts them.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ENDPOINTS
# The worst path to every endpoint, one line each: side, check, whether the endpoint is
# a port, slack in ns, endpoint and startpoint.
report_parasitic_annotation
set stream [open $::env(OUT) w]
foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
        set pin [$end pin]
        puts $stream [join [list slack $side [$end check_role] [$pin is_top_level_port] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
    }
    puts $stream [join [list worst $side [format %.6f [worst_slack -$side]]] \t]
}
puts $stream end
close $stream
