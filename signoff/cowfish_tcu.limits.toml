kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # twice the planned 31,000: synthesis settings alone move the count by half

[limits]
ir_drop_pct = 1.6                # 2% per rail at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"   # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.5               # crossings and asynchronous inputs, within the fastest clock's period

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 7.518

[[timing.clock]]
name = ["cap_clk"]
modes = ["func", "bist"]
period_ns = 8.0

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "bist"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.225]

# PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["seq_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = ["lane_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["fail_*", "stat_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["jtag_*", "scan_*"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_compare_rate_pct"   # FIGURE compare_rate_pct from the workload run
min = 99.0

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 1,506.72 x 2,260.44 um, 3:2 at 53% utilization
min = 3405000
max = 3406000
