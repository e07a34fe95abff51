# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cap_clk -period $capture_period [get_ports cap_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
# The hand-off timing views leave the driving cell out, since write_timing_model
# would count the clock port's driver into every arc of the model.
if {![info exists without_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
