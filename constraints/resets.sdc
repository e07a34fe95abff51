# ASYNCHRONOUS RESETS
# Each reset input asserts its domain at once and is released through its own
# reset synchronizer, so it has no input delay. The bound keeps the release inside
# one core period.

# core reset to its synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# core reset: no hold relation to any clock
set_false_path -hold -from [get_ports core_rst_n]
# capture reset to its synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_ports cap_rst_n]
# capture reset: no hold relation to any clock
set_false_path -hold -from [get_ports cap_rst_n]
# TAP reset to its synchronizer
set_max_delay 7.5 -ignore_clock_latency -from [get_ports jtag_trst_n]
# TAP reset: no hold relation to any clock
set_false_path -hold -from [get_ports jtag_trst_n]
