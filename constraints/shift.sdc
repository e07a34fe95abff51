set core_period 40.0
set capture_period 40.0
set tck_period 40.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# MODE
# Scan shift: every clock gate open, every reset synchronizer bypassed, scan muxes on SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set sequencer_delay 20.0
set fail_delay 20.0
set lane_delay 20.0
source [file join $constraints interfaces.sdc]

# RESETS
# Under test_mode the reset inputs drive the flops directly, so the tester times them
# as data at half of the scan clock.
foreach {port clock} {core_rst_n core_clk cap_rst_n cap_clk} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 20.0 [get_ports $port]
    set_input_delay {*}$outside -min 0.0 [get_ports $port]
}

# The TAP is off the chains and reaches them only through synchronizers. The tester
# holds jtag_trst_n released and jtag_tms high through scan, which keeps the TAP in
# Test-Logic-Reset, so the TAP reset never switches in this mode.
set_case_analysis 1 [get_ports jtag_trst_n]

source [file join $constraints crossings.sdc]
