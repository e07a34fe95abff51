# Cowfish-TCU

Cowfish-TCU is the transaction compare unit of one 16-lane tester pin group. It deskews 16 lanes of
8-bit words from the device's tagged split-transaction memory bus, frames the read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure on a 64-bit stream. It is one flat hard block,
`cowfish_tcu`, in IHP SG13G2 at 133 MHz, with 48 tags in flops, eight two-port SRAMs for the expected
data and masks, three single-port SRAMs for the fail log, a memory BIST and a JTAG TAP.

<img src="runs/layout.png" alt="Placed and routed block: store column in the middle, fail log in the south-west" width="400">

## Status

Release 1.1.1 is commit 78d3b04 (tag `release-1.1.1`), checked by run [signoff-6](runs/signoff-6.rst),
a whole `make signoff` from a clean clone: the sign-off command gives SIGNOFF PASS in every group that
applies, and every check of the project's own passes. Nothing stands in `signoff/pending`.
`signoff run --release` on the same netlist and layout gave SIGNOFF PASS in 30 groups, with the lock
compared. From that run `make handoff` and `make handoff-timing` both pass. The table below is that
release's.

The main branch has moved on to candidate 1.2 (commit 8d34b5e, run [signoff-7](runs/signoff-7.rst)),
which holds the core reset as a planned tree. It passes the sign-off command, `--release` and every own
check, but `make handoff-timing` misses its Liberty view bound by 0.4 ps at one port, and 89 core-clock
flops sit outside the tree's 0.3 ns bound that 1.1 met, so 1.1.1 stays the release (below). `git checkout release-1.1.1` rebuilds the release.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| setup, every mode, slow corner, 5% OCV | no violation | func and bist +0.739 ns, shift +5.44 ns | signoff-6 | met |
| hold, every mode, fast corner | no violation | +0.074 ns | signoff-6 | met |
| static IR drop at the peak workload | 1.6% a rail (2% at 1.25 x peak) | 0.22% (VSS), 0.19% (VDD) at 124.3 mW | signoff-6 | met |
| supply EM at 1.25 x peak, 125 C, ten years | 35% of the LEF DC limit | worst 0.71 (Metal1 rail line model, Metal4 macro pin); Metal5 0.66, TopVia1 0.19 | signoff-6, `make check-em` | met |
| clock trunks on a double rule | every net above the leaf drivers | 641 of 641 trunk nets | signoff-6, `make check-trunks` | met |
| stop-on-fail | at most 9 core cycles | 7 cycles | signoff-6, `tests/stop_latency.sh` | met |
| compare rate, workload run | at least 99% | 99.98% | signoff-6 | met |
| outline and utilization | 3:2 at 53%, fixed at RTL freeze | 52.2%, 33,032 cells placed, die 1,506.72 x 2,260.44 um | signoff-6 | met |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | signoff-6 | met |
| scan shift and BIST on the final netlist | pass | 16 chains intact; BIST done, no memory failed | signoff-6, `make check-scan check-bist-netlist` | met |
| four-state reset | no control output unknown | pass | signoff-6, `tools/reset_xcheck.sh` | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 100% (one exclusion); 30 of 30 and 19 of 20 | signoff-6 | met |

Power, IR drop and EM rest on the typical Liberty and the SRAMs' typical tables, so they are
estimates. The flow repairs to margins derived from the gap between its estimates and the sign-off's
extraction ([plan, timing margins](doc/plan.rst)), and the closed layout keeps at least 0.15 ns of
setup and 0.05 ns of hold slack in every mode at every corner. Still open:

- Each of the 281 sequencer inputs carries a hold delay cell (282 cells in all), with at least 0.99 ns
  of setup slack left (`make port-inputs` on signoff-5; on candidate 1.2, 277 cells on 275 inputs and
  0.993 ns). A clock branch of their own, tuned on placement estimates, failed sign-off after routing
  ([024](runs/024-sequencer-port-clocks.rst)). Earlier clocks set in the routed-stage ECO on the
  extracted wires moved 4 of 30 leaves: the nets above them are full at the fanout limit, one tree level
  costs up to 0.26 ns at the slow corner, and the layout ended with more cells and less setup slack
  ([029](runs/029-sequencer-clocks-eco.rst)).
- In release 1.1.1 the core reset's tree is reshaped by design repair (paths of 5 to 21 cells).
  Candidate 1.2 holds it as planned, 7 cells to every load ([030](runs/030-reset-tree-held.rst)).
- The timing views lump a port's wire on its pin. At the ports timed by `cap_clk`, whose pin carries
  0.09 to 0.11 pF, and at a few inputs with long wires, they differ from flat timing by up to 37 ps
  with the signed-off drivers (45 ps on candidate 1.2), and `make handoff-timing` reports them without
  a bound; the integration notes ask for flat timing there ([signoff-6](runs/signoff-6.rst)). The bound
  of 5 ps for ports under 20 fF does not hold on every layout either: on candidate 1.2, whose `core_clk`
  pin carries 16 fF (12.8 fF in 1.1.1, whose root buffer is a buf_4 where the candidate has a buf_8), output setup
  at `scan_out[3]` is 5.4 ps off. Why the error grows with that load was not traced.

## Candidate 1.2

Commit 8d34b5e keeps the RTL, the limits and the outline, and holds the core reset as a planned tree
([030](runs/030-reset-tree-held.rst)). The tree, eight loads a net, was built after global placement
in 1.1 too, but design repair reshaped it into paths of 5 to 21 cells. Its buffers and nets are now
held through every repair, a buf_16 of its own drives the top net, and the synchronizer and its scan
bypass stand beside that buffer at the tree's centre. Every one of the 2,507 reset loads sits 7 cells
from the synchronizer, the latest 2.66 ns after it at the slow corner (4.33 ns in 1.1.1). Recovery
slack rose from +2.06 to +3.93 ns and removal in shift from +0.076 to +0.263 ns.

Run signoff-7, from a clean clone, gave SIGNOFF PASS with every own check, and `--release` gave SIGNOFF
PASS in 30 groups. The layout changed with the tree: setup slack +0.654 ns (1.1.1: +0.739), hold
+0.076 ns (+0.074), 32,713 cells placed (33,032), global route overflow 174 tracks (711), IR drop 0.23%
on VSS at 125.0 mW (estimates), supply EM worst 0.80 (0.71), and the latest port register of
`core_clk` 0.395 ns from the mean against the sign-off's bound of 0.5 ns (0.250 ns). The core clock
tree came out wider: 89 flops sit more than 0.3 ns from the mean, up to 0.472 ns after it, where 1.1.1
has none; that bound is the tree's own, not a sign-off limit. The SRAM clock hook had hung two macro
clock buffers, each 0.9 mm away, on two buf_4 trunk stages above those flops. A buf_16 on such stages
brought the count to 29, the latest at 0.308 ns, but setup to +0.397 ns, and was not taken (run 030).
`make handoff`
passes, and the fresh timing session of `make handoff-timing` gives the sign-off's slack at every
endpoint, but its Liberty view check fails at `scan_out[3]` (above).
The layout picture is [runs/layout-1.2.png](runs/layout-1.2.png).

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
| `make ci` | the test command: model tests, the bench through the sign-off command, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make final` | RTL to routed GDS, each stage redone only when its inputs' content changes |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks; `SIGNOFF_ARGS=--record` records its figures |
| `make handoff` | the views and reports for chip integration under `build/handoff/`, from the sign-off run in `build/signoff/cowfish_tcu` |
| `make handoff-timing SIGNOFF_RUN=...` | the hand-off views in a fresh timing session against every endpoint of that sign-off run, then the timing views against flat timing (`make handoff-liberty`) |
| `make port-inputs SIGNOFF_RUN=... RUN_NAME=...` | every sequencer input path at both corners from a sign-off run; fails while any input carries a hold delay cell, which release 1.1.1 still does |
| `make model` | the two Murphi models of the tag protocol (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder. The build needs OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, OpenROAD, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence
tools are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

`make ci` passed from a clean clone with an empty HOME in 5 min 1 s (commit 5c383cf).

The testbenches build their stimulus in code, from directed sequences and seeded random traffic, so
the project has no test input files: `tests/cases/` and `tests/fixtures/` do not exist, and nothing
in the tests is taken from elsewhere.

## Documents

| File | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: data flow, sizes, budgets, floorplan, clocks, grid |
| [doc/interface.rst](doc/interface.rst) | ports, registers, framing, checks, records, resets, TAP |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, taps, clocks, budgets and supply for the chip top |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
