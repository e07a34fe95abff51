# CLOCK CROSSINGS
# Core, capture and TCK are asynchronous. Each crossing ends in a synchronizer or a
# qualified register, and keeps a bound of one core period so that Gray-coded and
# qualified words arrive within one capturing cycle. The bounds start at registers:
# in shift the reset inputs reach every domain through the synchronizer bypass, and
# are timed there as data of the scan clock with their hold check.
set core_registers [all_registers -clock core_clk]
set capture_registers [all_registers -clock cap_clk]
set tck_registers [all_registers -clock jtag_tck]

# core to capture: FIFO read pointer, core reset and configuration hand-off
set_max_delay 7.5 -ignore_clock_latency -from $core_registers -to [get_clocks cap_clk]
# core to capture: hold is meaningless across asynchronous clocks
set_false_path -hold -from $core_registers -to [get_clocks cap_clk]
# capture to core: FIFO write pointer and qualified FIFO words
set_max_delay 7.5 -ignore_clock_latency -from $capture_registers -to [get_clocks core_clk]
# capture to core: hold is meaningless across asynchronous clocks
set_false_path -hold -from $capture_registers -to [get_clocks core_clk]
# core to TCK: BIST status and counter snapshots
set_max_delay 7.5 -ignore_clock_latency -from $core_registers -to [get_clocks jtag_tck]
# core to TCK: hold is meaningless across asynchronous clocks
set_false_path -hold -from $core_registers -to [get_clocks jtag_tck]
# TCK to core: BIST select, start and snapshot requests
set_max_delay 7.5 -ignore_clock_latency -from $tck_registers -to [get_clocks core_clk]
# TCK to core: hold is meaningless across asynchronous clocks
set_false_path -hold -from $tck_registers -to [get_clocks core_clk]
