set core_period 7.518
set capture_period 8.0
set tck_period 50.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# The layout flow times the functional budgets with scan_en and the BIST select left
# free, so that shift and BIST paths get setup and hold repair as well.
set sequencer_delay 4.9
set fail_delay 3.0
set lane_delay 3.6
source [file join $constraints interfaces.sdc]

# Hold on the lane inputs is repaired against the tree's placement estimate. Extracted
# wires later spread the capture tree by up to 0.2 ns more at the fast corner, which left
# 63 lane inputs 0.06 ns short at sign-off, so the layout keeps 0.2 ns in hand there.
set_input_delay {*}[at_mean_arrival cap_clk] -min -0.2 [get_ports {lane_data[*]}]

source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]

# MODE
# test_mode and scan_en change only between test sessions and shift bursts, and every
# signed-off mode holds them by case analysis. Here they stay free, so that repair buffers
# their nets, and they are timed from the clock edge rather than at the test budget, which
# would ask each of them to cross the die in half a core period.
set_input_delay {*}[at_mean_arrival core_clk] -max 0.0 [get_ports {test_mode scan_en}]

# Both also reach other domains: test_mode the capture and TCK domains through their
# reset bypasses and clock gates, scan_en the capture-domain scan flops. Those paths keep
# the crossings' bound instead of a one-cycle relation between asynchronous clocks, which
# repair could never meet.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports test_mode] -to [get_clocks {cap_clk jtag_tck}]
# test_mode: hold is meaningless across asynchronous clocks
set_false_path -hold -from [get_ports test_mode] -to [get_clocks {cap_clk jtag_tck}]
# scan_en: bounded like test_mode into the capture domain
set_max_delay 7.5 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks cap_clk]
# scan_en: hold is meaningless across asynchronous clocks
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cap_clk]
