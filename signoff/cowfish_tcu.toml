include = "signoff/cowfish_tcu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cowfish_tcu.v"
def = "build/flow/results/ihp-sg13g2/cowfish_tcu/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cowfish_tcu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after global placement into 16 chains, 11 on the core clock and 5 on the capture clock"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "jtag_trst_n"]
modes = ["func", "bist"]
reason = "each reset input asserts its domain at once and is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n", "jtag_trst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets as data at half of the scan clock"

[[crossing]]
scheme = "qualified"
from = ["lane_data"]
reason = "lane words are captured on cap_clk only and reach the core clock as capture FIFO words, read after the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["jtag_tms", "jtag_tdi"]
reason = "TAP inputs are captured on TCK only; what they set reaches the core clock through two-flop synchronizers"
