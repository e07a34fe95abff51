# Cowfish-TCU

Cowfish-TCU is the transaction compare unit of one 16-lane tester pin group. It deskews 16 lanes of
8-bit words from the device's tagged split-transaction memory bus, frames the read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure on a 64-bit stream. It is one flat hard block,
`cowfish_tcu`, in IHP SG13G2 at 133 MHz, with 48 tags in flops, eight two-port SRAMs for the expected
data and masks, three single-port SRAMs for the fail log, a memory BIST and a JTAG TAP.

<img src="runs/layout.png" alt="Placed and routed block: store column in the middle, fail log in the south-west" width="400">

## Status

Release 1.2 is commit 24cec77 (tag `release-1.2`), checked by run [signoff-8](runs/signoff-8.rst), a
whole `make signoff` from a clean clone. It rebuilds release 1.1.1's routed database unchanged, applies
the keep-first ECO to it (below), and signs off the ECO's layout with its own configuration,
`signoff/cowfish_tcu-eco.toml`: SIGNOFF PASS in every group that applies, the frozen check and the
faults included, and every check of the project's own passes. Nothing stands in `signoff/pending`.
`signoff run --release` on the same netlist and layout gave SIGNOFF PASS in 32 groups, and from that
run `make handoff` and `make handoff-timing` both pass. The table below is that release's. `git checkout
release-1.1.1` still rebuilds 1.1.1.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| setup, every mode, slow corner, 5% OCV | no violation | func and bist +0.766 ns, shift +5.44 ns | signoff-8 | met |
| hold, every mode, fast corner | no violation | +0.074 ns | signoff-8 | met |
| static IR drop at the peak workload | 1.6% a rail (2% at 1.25 x peak) | 0.22% (VSS), 0.19% (VDD) at 124.4 mW | signoff-8 | met |
| supply EM at 1.25 x peak, 125 C, ten years | 35% of the LEF DC limit | worst 0.71 (Metal1 rail line model, Metal4 macro pin); Metal5 0.66, TopVia1 0.19 | signoff-8, `make check-em` | met |
| clock trunks on a double rule | every net above the leaf drivers | 641 of 641 trunk nets | signoff-8, `make check-trunks` | met |
| stop-on-fail | at most 9 core cycles | 7 cycles | signoff-8, `tests/stop_latency.sh` | met |
| compare rate, workload run | at least 99% | 99.98% | signoff-8 | met |
| keep-first drain at the heaviest load | one record every 3 core cycles | every 3 cycles, first 256 records in order | signoff-8 | met |
| outline and utilization | 3:2 at 53%, fixed at RTL freeze | die 1,506.72 x 2,260.44 um, 33,157 cells placed | signoff-8 | met |
| DRC and LVS | clean | 0 markers, LVS pass | signoff-8 | met |
| scan shift and BIST on the final netlist | pass | 16 chains intact, the new register on chain 4; BIST done, no memory failed | signoff-8, `make check-scan check-bist-netlist` | met |
| four-state reset | no control output unknown | pass | signoff-8, `tools/reset_xcheck.sh` | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines and branches 100% (one exclusion); 30 of 30 and 19 of 20; 4 of 4 keep-first faults | signoff-8 | met |
| ECO size, own goals | added 600, removed 750, resized 0, moved 0, rerouted 1,000 at most | 258, 133, 0, 0, 1,000 | signoff-8 | met |

Power, IR drop and EM rest on the typical Liberty and the SRAMs' typical tables, so they are
estimates. Still open:

- Each of the 281 sequencer inputs carries a hold delay cell (282 cells in all), with at least 0.99 ns
  of setup slack left (`make port-inputs` on signoff-5). A clock branch of their own failed sign-off
  after routing ([024](runs/024-sequencer-port-clocks.rst)), and earlier clocks set in the routed-stage
  ECO moved 4 of 30 leaves ([029](runs/029-sequencer-clocks-eco.rst)).
- The core reset's tree is reshaped by design repair (paths of 5 to 21 cells). A flow that holds it as
  planned is kept on the branch `candidate-1.2-reset-tree` (below).
- The timing views lump a port's wire on its pin. At the ports timed by `cap_clk` and at a few inputs
  with long wires they differ from flat timing by up to 37 ps on release 1.1.1, and `make
  handoff-timing` reports them without a bound; the integration notes ask for flat timing there.
- Nets rerouted by the ECO sit at their goal of 1,000, and 28 of its 136 cells were legalized more than
  12 rows from their start, one 191.7 um away, since the rows around the log's pointer logic are full
  ([031](runs/031-keep-first-eco.rst)).
- A header record lost to a full header queue is counted, but no test reaches that case from the ports:
  the write register frees every cycle outside a BIST, and beats are dropped during one.

## Release 1.2: keep-first log mode

`CTRL[3]` (`keep_first`) makes the fail log keep the first records of a burst: a record that finds the
log full is discarded and counted, not written over the oldest, and its cycle serves a drain read. At
the heaviest load the log then drains one record every three core cycles, the fail stream's full rate
([interface, log and fail stream](doc/interface.rst)). With `keep_first` 0 the unit behaves as 1.1.1.
The ports, pins and outline are unchanged.

The block was taped out as 1.1.1, so the change is an ECO on its routed database
([031](runs/031-keep-first-eco.rst)). The RTL, model and testbench changes stand as patches in `eco/`,
which `make eco-src` applies to a copy; the patched RTL is synthesized as the reference netlist. A
comparison of every compare point of the released and resynthesized netlists found 61 changed points,
the log macros' write, enable and address pins among them, and the new register. The patch copies 136
cells, takes every other net from the released layout by its function, and sweeps the 133 cells left
driving nothing. It is placed beside its loads with every released cell locked, routed on the touched
nets, and repaired on the sign-off's extraction with every released cell held. The frozen check keeps
ports, pins, pin order, outline, clock tree, placement and the TopVia1 and TopMetal1 layers. The change
review, cases E1 to E3, is in [doc/design_review.rst](doc/design_review.rst).

The first version of the keep-first run failed on the patched RTL: the interface note said that a
configuration write loads its register at the second edge after the transfer, and every register field
has been loaded at the first edge since 1.0, with only the CTRL actions at the second. The note was
corrected and the run's expectation follows it.

## Reset-tree candidate

Branch `candidate-1.2-reset-tree` (commit 8d34b5e, run [signoff-7](runs/signoff-7.rst)) holds the core
reset as a planned tree on the flow of 1.1.1: every one of the 2,507 reset loads sits 7 cells from the
synchronizer ([030](runs/030-reset-tree-held.rst)). It passes the sign-off command, `--release` and
every own check, but its core clock tree came out wider (89 flops more than 0.3 ns from the mean, none in
1.1.1), its setup slack is +0.654 ns, and `make handoff-timing` misses its Liberty view bound by 0.4 ps
at `scan_out[3]`. It was not taken. Its picture is [runs/layout-reset-tree.png](runs/layout-reset-tree.png).

## Release 1.1.1

Release 1.1.1 differs from 1.1 only in the hand-off. The Liberty view check of `make handoff-timing`
failed on release 1.1 at `jtag_tms` (9.8 ps against its 5 ps bound). The cause was not the port's wire.
The router's timer, which writes the views, chose a faster conditional arc through one
`sg13g2_a22oi_1` on the path to a TAP state register than the sign-off timing does. The views are now
written with the sign-off's choice (`tools/view_timer.tcl`), and the check passes at every port of its
bounded classes, within 1.9 ps with the drivers and 4.8 ps with one transition
([028](runs/028-view-timer.rst), [signoff-6](runs/signoff-6.rst)).

## Release 1.1

Release 1.1 keeps the RTL of 1.0 (frozen at 90928a6), every locked limit and the outline, and reworks
the layout and the hand-off. `git checkout release-1.0` still rebuilds 1.0.

- The flow constraints time `scan_en` like `test_mode`, so no repair step chases paths that no buffer
  can meet, and every repair before routing keeps 0.3 ns of setup in hand ([021](runs/021-scan-enable-and-margins.rst)).
- The capture domain and the FIFO's read side stand in the east strip, and the sequencer's registers
  in a column on the west edge, by placement regions found by query. Overflow at global route fell
  from 1,122 to 164 tracks and the mean lane input from 536 to 176 um ([022](runs/022-capture-strip.rst)).
- No clock tree net crosses a macro, so the core clock's extracted arrival follows the tree builder's
  plan: every core flop is within 0.3 ns of the mean (2.041 to 2.620 ns at the slow corner, mean
  2.327 ns, against 2.165 to 3.029 ns in 1.0), and the core reset is built as a tree
  ([023](runs/023-core-clock-tree.rst)).
- Metal4 edge straps feed the rail ends, and the routed-stage ECO times on the sign-off's own
  extraction, with a last hold round after its trunk reroutes ([025](runs/025-edge-straps-and-eco-extraction.rst)).
- The hand-off writes one constraint file for each mode and corner, which reproduce the sign-off's
  slack at every endpoint, and compares the Liberty views with flat timing ([026](runs/026-handoff-per-corner.rst)).
- The supply EM check also judges every Metal1 rail on a line model of its own metal ([027](runs/027-em-cell-pins.rst)).

From run signoff-5, `make handoff` built every view, and the fresh timing session of
`make handoff-timing` gave the sign-off's slack at every endpoint, but its Liberty view check missed at
`jtag_tms`; release 1.1.1 mends that.

Release 1.0 is commit c2532be (tag `release-1.0`, run [signoff-4](runs/signoff-4.rst)), with 73 ps of
setup and 33 ps of hold.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench through the sign-off command on the release's and the ECO's configurations, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make final` | RTL to routed GDS of release 1.1.1's database, each stage redone only when its inputs' content changes |
| `make eco` | the keep-first ECO on that database: the patched copy (`make eco-src`), its synthesis, the netlist patch, its placement and route, repair and GDS |
| `make signoff` | the ECO's layout through the sign-off command with `signoff/cowfish_tcu-eco.toml`, then the project's own checks; `SIGNOFF_ARGS=--record` records its figures |
| `make handoff` | the views and reports for chip integration under `build/handoff/`, from the ECO's layout and the sign-off run in `build/signoff/cowfish_tcu-eco` |
| `make handoff-timing SIGNOFF_RUN=...` | the hand-off views in a fresh timing session against every endpoint of that sign-off run, then the timing views against flat timing (`make handoff-liberty`) |
| `make port-inputs SIGNOFF_RUN=... RUN_NAME=...` | every sequencer input path at both corners from a sign-off run; fails while any input carries a hold delay cell, which release 1.1.1 still does |
| `make model` | the two Murphi models of the tag protocol (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder. The build needs OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, OpenROAD, KLayout, `patch`, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence
tools are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

`make ci` passed from a clean clone with an empty HOME in 5 min 9 s (commit 065517c), with the bench on both configurations.

The testbenches build their stimulus in code, from directed sequences and seeded random traffic.
`tests/cases/` holds the planted mutants of the keep-first lines that the ECO's configuration lists as
faults. Nothing in the tests is taken from elsewhere, so `tests/fixtures/` does not exist.

## Documents

| File | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: data flow, sizes, budgets, floorplan, clocks, grid |
| [doc/interface.rst](doc/interface.rst) | ports, registers, framing, checks, records, resets, TAP |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, taps, clocks, budgets and supply for the chip top |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
