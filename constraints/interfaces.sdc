source /opt/signoff/sdc.tcl

# SEQUENCER (west)
set outside [at_mean_arrival core_clk]
set sequencer_in [get_ports {seq_valid seq_data[*] seq_mask[*] seq_side[*]}]
set sequencer_out [get_ports {seq_ready seq_fail}]
set_input_delay {*}$outside -max $sequencer_delay $sequencer_in
set_input_delay {*}$outside -min 0.0 $sequencer_in
set_output_delay {*}$outside -max $sequencer_delay $sequencer_out
set_output_delay {*}$outside -min 0.0 $sequencer_out

# FAIL STREAM AND STATUS (south)
set fail_in [get_ports fail_ready]
set fail_out [get_ports {fail_valid fail_data[*] stat_*}]
set_input_delay {*}$outside -max $fail_delay $fail_in
set_input_delay {*}$outside -min 0.0 $fail_in
set_output_delay {*}$outside -max $fail_delay $fail_out
set_output_delay {*}$outside -min 0.0 $fail_out

# TEST (south)
set test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                        scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                         scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max [expr {0.5 * $core_period}] $test_out
set_output_delay {*}$outside -min 0.0 $test_out

# LANES (east)
set outside [at_mean_arrival cap_clk]
set lanes_in [get_ports {lane_data[*]}]
set_input_delay {*}$outside -max $lane_delay $lanes_in
set_input_delay {*}$outside -min 0.0 $lanes_in

# Chains 11 to 15 hold capture-domain flops only.
set test_in [get_ports {scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set test_out [get_ports {scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$outside -max [expr {0.5 * $capture_period}] $test_in
set_input_delay {*}$outside -min 0.0 $test_in
set_output_delay {*}$outside -max [expr {0.5 * $capture_period}] $test_out
set_output_delay {*}$outside -min 0.0 $test_out

# TAP (south)
set outside [at_mean_arrival jtag_tck]
set tap_in [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$outside -max [expr {0.5 * $tck_period}] $tap_in
set_input_delay {*}$outside -min 0.0 $tap_in
set_output_delay {*}$outside -clock_fall -max [expr {0.5 * $tck_period}] [get_ports jtag_tdo]
set_output_delay {*}$outside -clock_fall -min 0.0 [get_ports jtag_tdo]
