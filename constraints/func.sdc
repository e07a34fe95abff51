set core_period 7.518
set capture_period 8.0
set tck_period 50.0
set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# MODE
# Functional mode: scan and test logic idle, BIST select low at its wrapper cell.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins u_mbist.u_bist_sel.u_cell/X]

set sequencer_delay 4.9
set fail_delay 3.0
set lane_delay 3.6
source [file join $constraints interfaces.sdc]
source [file join $constraints resets.sdc]
source [file join $constraints crossings.sdc]
