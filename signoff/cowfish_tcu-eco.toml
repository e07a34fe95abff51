include = "signoff/cowfish_tcu.limits.toml"
name = "cowfish_tcu-eco"
design = "build/eco/design.json"

[vars]
synthesis = "build/eco/flow/synth"
layout = "build/eco/flow/results/ihp-sg13g2/cowfish_tcu/eco"

[files]
synth = "$synthesis/cowfish_tcu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cap_rst_n", "jtag_trst_n"]
modes = ["func", "bist"]
reason = "each reset input asserts its domain at once and is released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cap_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets as data at half of the scan clock; the TAP's reset reaches only the TAP, which is off the chains"

[[crossing]]
scheme = "reset"
from = ["u_config.capture_up"]
reason = "the capture side's out-of-reset level, cleared with the FIFO write side and seen in the core clock through two flops, where it clears the FIFO read side and the framer synchronously"

# Capture FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray"]
stages = 3
reason = "Gray-coded write pointer; one stage more than the capture reset's clear, so the clear arrives first"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray"]
reason = "Gray-coded read pointer into the capture clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.overflow_toggle"]
reason = "one toggle per dropped beat, turned into a core-clock pulse"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].g_slice[*].word"]
reason = "FIFO words are read only at addresses that the synchronized write pointer has passed"

# Deskew settings
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge"]
reason = "toggle handshake that carries the deskew settings to the capture clock and back"

[[crossing]]
scheme = "qualified"
from = ["u_config.transfer"]
reason = "the settings are held from request to acknowledge and loaded on the synchronized request"

# TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_run", "u_tap.snapshot_toggle"]
reason = "the BIST run bit and the snapshot request toggle, seen in the core clock"

[[crossing]]
scheme = "static"
from = ["u_snapshot.bist_status_snap", "u_snapshot.counters_snap"]
reason = "snapshots are loaded in one core cycle on a synchronized request and stay unchanged while the TAP captures them; the host waits 100 ns after Update-DR"

# POWER
# The peak run fails every beat and header with fail_ready low. The bus leaves 0.248
# store writes, 0.248 store reads and 0.06 log writes a core cycle unused; their
# energy from the typical Liberty (write 33.4 pJ and read 26.0 pJ a 2P macro, write
# 63.4 pJ a 1P macro) at 133 MHz is added to each macro.
[power]
workload = "test=peak"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
macro_mw.RM_IHPSG13_2P_256x32_c2_bm_bist = 1.96
macro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 0.51

# COVERAGE
[[coverage.exclude]]
module = "reset_sync"
text = ["assign rst_out_n = test_mode ? rst_in_n : stage[1];"]
reason = "test_mode is 1 only in scan test, which the scan shift simulation on the netlist covers; the functional bench holds it at 0"

# FAULTS
# Mutants of the keep-first lines, each planted in the patched copy that make eco-src
# writes; the peak run, which goes on with the keep-first phases, must catch each.
[[fault]]
patch = "tests/cases/keep_first_no_drain.patch"
fails = "bench:run/test=peak"

[[fault]]
patch = "tests/cases/keep_first_store_on_discard.patch"
fails = "bench:run/test=peak"

[[fault]]
patch = "tests/cases/keep_first_not_counted.patch"
fails = "bench:run/test=peak"

[[fault]]
patch = "tests/cases/keep_first_not_reset.patch"
fails = "bench:run/test=peak"

# FROZEN
# The ECO is placed and routed on release 1.1.1's routed database. Only TopVia1 and
# TopMetal1 carry no signal wiring, so they alone are frozen as layers; the Metal1 to
# Metal5 grid is judged again by the grid and IR checks and the supply EM check.
[frozen]
start = "build/flow/results/ihp-sg13g2/cowfish_tcu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1"]
except = [
    # keep_first's register, a new sink of the core clock tree
    "u_config.keep_first$_DFFE_PP0P_",
    # a clock tree buffer of the released layout that drives nothing, removed with the dead gates
    "clkbuf_9_17__f_core_clk",
    # the 132 cells that the cone swap leaves dead and removes, as eco/patch.tcl lists them
    # in its report (eco_patch.txt): 106 gates and 26 repair, slew and hold buffers of the released logic
    "_15988_", "_15989_", "_15990_", "_15991_", "_15992_", "_15994_", "_15995_", "_15996_",
    "_15997_", "_15998_", "_15999_", "_16000_", "_16001_", "_16002_", "_16003_", "_16004_",
    "_16005_", "_16006_", "_16007_", "_16008_", "_16009_", "_16010_", "_16087_", "_16088_",
    "_19695_", "_19696_", "_19698_", "_19699_", "_19700_", "_19701_", "_19702_", "_19703_",
    "_19704_", "_19705_", "_19706_", "_19707_", "_19708_", "_19709_", "_19710_", "_19711_",
    "_19712_", "_19713_", "_19714_", "_19715_", "_19716_", "_19717_", "_19720_", "_19721_",
    "_19723_", "_19724_", "_19725_", "_19727_", "_19728_", "_19731_", "_19732_", "_19734_",
    "_19735_", "_19739_", "_19740_", "_19742_", "_19743_", "_19746_", "_19747_", "_19751_",
    "_19752_", "_19754_", "_19755_", "_26135_", "_26136_", "_26137_", "_26138_", "_26139_",
    "_26143_", "_26144_", "_26146_", "_26148_", "_26149_", "_26152_", "_26153_", "_26154_",
    "_26155_", "_26159_", "_26160_", "_26161_", "_26162_", "_26163_", "_26164_", "_26165_",
    "_26166_", "_26168_", "_26170_", "_26171_", "_26172_", "_26173_", "_26174_", "_26176_",
    "_26177_", "_26179_", "_26180_", "_26181_", "_27215_", "_27216_", "_27217_", "_27218_",
    "_27220_", "fanout4722", "load_slew12563", "load_slew12565", "load_slew4720", "load_slew4721",
    "load_slew5145", "load_slew5146", "load_slew5147", "load_slew5148", "load_slew5149",
    "load_slew5150", "load_slew5151", "load_slew5152", "load_slew5366", "load_slew5367",
    "load_slew5368", "load_slew5369", "load_slew5370", "load_slew5641", "load_slew5642",
    "rebuffer10093", "rebuffer10119", "rebuffer10120", "rebuffer10121", "rebuffer8115",
    "rebuffer8116", "rebuffer8192"
]
reason = "keep-first ECO on the released routed database: the new register joins the clock tree, and the gates that fed only the replaced logic are removed, with a released clock buffer that drove nothing"

# ECO TARGETS
# From the netlist patch: 136 cells copied and 132 released cells swept. Repair may add
# up to 64 buffers, and each new cell may cut up to three released fillers into two new
# ones. Released cells are held from repair and locked at every legalization.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_removed"
max = 750

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
