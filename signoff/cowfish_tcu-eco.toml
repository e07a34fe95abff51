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
# Mutants of the lines that the ECO changes, written against the patched copy. The STATUS
# phase, which the framing run goes on with, must catch each. A status_no_stop that the core
# reset leaves alone (eco/cases/status_no_stop_not_reset.patch) cannot be seen at the ports,
# since stop_on_fail resets to 0 and every CTRL write loads both bits, so the four-state reset
# check catches that one instead.
[[fault]]
patch = "eco/cases/status_no_stop_not_loaded.patch"
fails = "bench:run/test=framing,then=status_no_stop"

[[fault]]
patch = "eco/cases/status_no_stop_early.patch"
fails = "bench:run/test=framing,then=status_no_stop"

[[fault]]
patch = "eco/cases/status_kind_late.patch"
fails = "bench:run/test=framing,then=status_no_stop"

[[fault]]
patch = "eco/cases/status_with_timeout.patch"
fails = "bench:run/test=framing,then=status_no_stop"

[[fault]]
patch = "eco/cases/status_with_protocol.patch"
fails = "bench:run/test=framing,then=status_no_stop"

# FROZEN
# The ECO starts from the rebuilt release 1.3 DEF, which eco/eco.mk holds to the
# checksum of the taped-out database before the ECO runs. Only wires and vias on Metal1
# to Metal5 may change: every cell stays as placed, fill and taps too, and the clock
# tree keeps its cells, places and sinks.
[frozen]
start = "build/flow/results/ihp-sg13g2/cowfish_tcu/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ECO GOALS
# Written before the routed ECO run. eco/connections.txt touches 40 nets: 27 existing
# ones (17 that it taps or whose loads move, 10 tie nets that lose loads) and 13 that it
# creates. Eight more are kept in hand for up to four spare buffers or inverters, each
# of which splits a net and takes its input off a tie net, should the new wiring need
# a slew or hold fix.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48
