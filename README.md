# Cowfish-TCU

Cowfish-TCU is the transaction compare unit of one 16-lane tester pin group. It deskews 16 lanes of
8-bit words from the device's tagged split-transaction memory bus, frames the read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure on a 64-bit stream. It is one flat hard block,
`cowfish_tcu`, in IHP SG13G2 at 133 MHz, with 48 tags in flops, eight two-port SRAMs for the expected
data and masks, three single-port SRAMs for the fail log, a memory BIST and a JTAG TAP.

<img src="runs/layout.png" alt="Placed and routed block: store column in the middle, fail log in the south-west, spare groups in green" width="400">

## Status

This commit builds release 1.4.1: release 1.4 with the capture FIFO's overflow toggle taken
through a third synchronizer stage, as a metal-only ECO on release 1.4's database
(`eco/overflow/`, `signoff/cowfish_tcu-overflow.toml`). `make signoff` signs it off, `make
signoff-1.4` and `make signoff-1.3` the releases under it, and `make handoff` hands it off. Its
figures stand in the README of main. The rest of this file is release 1.3's.

Release 1.3 is commit bc90c3e (tag `release-1.3`), checked by run [signoff-9](runs/signoff-9.rst), a
whole `make signoff` from a clean clone: the layout from the RTL, SIGNOFF PASS in every group that
applies, the lock included, and every check of the project's own. Nothing stands in `signoff/pending`.
`signoff run --release` on the same netlist and layout gave SIGNOFF PASS, and from that run `make
handoff` and `make handoff-timing` both pass. The table below is that release's. Earlier releases
rebuild from their tags (below).

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| setup, every mode, slow corner, 5% OCV | no violation | func and bist +0.970 ns, shift +5.537 ns | signoff-9 | met |
| hold, every mode, fast corner | no violation | +0.090 ns | signoff-9 | met |
| static IR drop at the peak workload | 1.6% a rail (2% at 1.25 x peak) | 0.23% (worst rail) at 127.4 mW | signoff-9 | met |
| supply EM at 1.25 x peak, 125 C, ten years | 35% of the LEF DC limit | worst 0.73 (Metal4 macro pin); Metal1 0.68, Metal5 0.67, TopVia1 0.19 | signoff-9, `make check-em` | met |
| clock trunks on a double rule | every net above the leaf drivers | 695 of 695 trunk nets | signoff-9, `make check-trunks` | met |
| stop-on-fail | at most 9 core cycles | 7 cycles | signoff-9, `tests/stop_latency.sh` | met |
| compare rate, workload run | at least 99% | 99.98% | signoff-9 | met |
| keep-first drain at the heaviest load | one record every 3 core cycles | every 3 cycles | signoff-9 | met |
| outline and utilization | 3:2 at 53%, fixed at RTL freeze | die 1,506.72 x 2,260.44 um, 53.2%, 33,523 logic cells and 1,564 spare cells placed | signoff-9, `make cell-classes` | met |
| DRC and LVS | clean | 0 markers, LVS pass | signoff-9 | met |
| scan shift and BIST on the final netlist | pass | 16 chains intact with the spare flops; BIST done, no memory failed | signoff-9, `make check-scan check-bist-netlist` | met |
| four-state reset | no control output unknown | pass | signoff-9, `tools/reset_xcheck.sh` | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines and branches 100% (one exclusion); 30 of 30 and 19 of 20; 4 of 4 keep-first faults | signoff-9 | met |
| spare reach | a whole group within 200 um of every logic cell | 92 groups, worst 193.9 um; three in each channel | signoff-9, `make check-spares` | met |
| no dead cells | no placed cell without a load but spares, fill, ties and diodes | none | signoff-9, `make check-dead-cells` | met |

Power, IR drop and EM rest on the typical Liberty and the SRAMs' typical tables, so they are
estimates. Still open:

- Each of the 281 sequencer inputs carries a hold delay cell. A clock branch of their own failed
  sign-off after routing ([024](runs/024-sequencer-port-clocks.rst)), and earlier clocks set in the
  routed-stage ECO moved 4 of 30 leaves ([029](runs/029-sequencer-clocks-eco.rst)). They are now the
  worst setup paths, at +0.970 ns.
- The core reset's tree is reshaped by design repair (paths of 5 to 21 cells in 1.1.1). A flow that
  holds it as planned is kept on the branch `candidate-1.2-reset-tree` (below).
- The timing views lump a port's wire, and that of the clock pins that time it, on the pin. With one
  input transition they agree with flat timing within 2.7 ps at every port, but with the signed-off
  drivers `make handoff-timing` bounds only ports with under 20 fF there, and in 1.3 none is: the core
  clock's root buffer is a buf_16 115 um from its pin (38.5 fF in the slow view). The views then differ
  by up to 41.8 ps (`scan_out[11]`), and the integration notes ask for flat timing at the ports.
- The keep-first BIST phase of the testbench needs three records to wait through a BIST start. In the
  release it seeks them over up to three passes, and at some core periods other than the nominal one
  (7.20 and 7.66 ns among them) it misses them and fails. Commit b0511d0, after the release, launches
  the response at chosen phases of the core clock instead: the sweep then passed 216 of 216 runs in the
  simulator (197 before), and sign-off's bench, coverage, mutants and faults pass at the nominal period.
  In Verilator 3 runs at 7.90 ns still fail earlier, in the peak phase, as they did before.
- The first metal-only ECO on this release has not been made, so the spare groups' use (design review
  P5) rests on the integration notes alone.

## Release 1.3: the next spin

Release 1.3 is laid out again from the RTL, with the ports, pins, outline, clocks, modes, port budgets
and every locked limit of 1.2.

- The keep-first mode of 1.2 is in the RTL, model and testbench, and its four planted mutants are
  faults of `signoff/cowfish_tcu.toml`.
- The header queue cannot fill: a header record and a miscompare reach the record select in the same
  cycle of their beat, so outside a BIST none waits, and across a BIST start at most two do. The
  interface note gives the bound, an assertion holds it on every bench run, a bench run reaches two,
  and the loss logic is gone.
- 92 spare groups (two flops, eight gates, a buffer and four ties each) cover the rows so that every
  logic cell has a whole group within 200 um. Their sites are held by blockages through global
  placement and the groups are locked in them. Spare flops hang on ungated leaves of the clock they
  serve (138 on `core_clk`, 44 on `cap_clk`, 2 on `jtag_tck`), and the scan flops among them are on the
  chains ([plan, spare cells](doc/plan.rst), [group table](doc/spare_groups.rst), change review P1 to P5
  in [doc/design_review.rst](doc/design_review.rst)).
- The flow removes cells that drive nothing after each repair, and `make check-dead-cells` finds none.
- The routed-stage ECO repairs setup to 0.75 ns on the sign-off's extraction, up from 0.2 ns, since the
  first layout signed off at +0.406 ns ([032](runs/032-spare-cells.rst)).

| Figure | 1.2 (signoff-8) | 1.3 (signoff-9) |
|---|---|---|
| setup, func and bist, slow (ns) | +0.766 | +0.970 |
| hold, fast (ns) | +0.074 | +0.090 |
| power at the peak workload (mW) | 124.37 | 127.4 |
| IR drop, worst rail (%) | 0.22 | 0.23 |
| supply EM, worst ratio | 0.71 | 0.73 |
| clock trunk nets on the double rule | 641 of 641 | 695 of 695 |
| stop-on-fail (core cycles) | 7 | 7 |
| logic cells placed | 33,157 | 33,523 |
| spare cells placed | 0 | 1,564 (4.7% of the logic cells) |
| utilization | 52.2% | 53.2% |

Power rose by 3.1 mW: the spare flops add 184 clock sinks and the tree that serves them, which takes
1.9 mW more clock power, and the ECO's larger setup repair added cells. The IR drop and the worst EM
ratio, a Metal4 pin of a log macro at (772.0, 269.9), follow that current. All stay far inside their
limits. `git checkout release-1.2` (commit 24cec77) rebuilds release 1.2 (`make eco` and `make signoff`
there), and `git checkout release-1.1.1` (commit 78d3b04) rebuilds 1.1.1.

## Reset-tree candidate

Branch `candidate-1.2-reset-tree` (commit 8d34b5e, run [signoff-7](runs/signoff-7.rst)) holds the core
reset as a planned tree on the flow of 1.1.1: every one of the 2,507 reset loads sits 7 cells from the
synchronizer ([030](runs/030-reset-tree-held.rst)). It passes the sign-off command, `--release` and
every own check, but its core clock tree came out wider (89 flops more than 0.3 ns from the mean, none in
1.1.1), its setup slack is +0.654 ns, and `make handoff-timing` misses its Liberty view bound by 0.4 ps
at `scan_out[3]`. It was not taken. Its picture is [runs/layout-reset-tree.png](runs/layout-reset-tree.png).

## Release 1.2

Release 1.2 (commit 24cec77, tag `release-1.2`, run [signoff-8](runs/signoff-8.rst)) added the keep-first
log mode to the taped-out 1.1.1 as a functional ECO on its routed database, with its own sign-off
configuration and a frozen check ([031](runs/031-keep-first-eco.rst)). Its first keep-first run found
that the interface note gave the wrong edge for a CONFIG write's register fields, and the note was
corrected.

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
| `make ci` | the test command: model tests, the bench, coverage and mutants through the sign-off command, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make final` | RTL to routed GDS, each stage redone only when its inputs' content changes, and the spare list |
| `make signoff` | the layout through the sign-off command with `signoff/cowfish_tcu.toml`, then the project's own checks; `SIGNOFF_ARGS=--record` records its figures |
| `make handoff` | the views, reports and spare list for chip integration under `build/handoff/`, from the final layout and the sign-off run in `build/signoff/cowfish_tcu` |
| `make handoff-timing SIGNOFF_RUN=...` | the hand-off views in a fresh timing session against every endpoint of that sign-off run, then the timing views against flat timing (`make handoff-liberty`) |
| `make port-inputs SIGNOFF_RUN=... RUN_NAME=...` | every sequencer input path at both corners from a sign-off run; fails while any input carries a hold delay cell, which release 1.3 still does |
| `make check-spares SPARE_TABLE=doc/spare_groups.rst` | the spare group check, writing the group table |
| `make model` | the two Murphi models of the tag protocol (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder. The build needs OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, OpenROAD, KLayout, `patch`, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence
tools are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

`make ci` passed from a clean clone with an empty HOME in 4 min 57 s (commit 7eb9139).

The testbenches build their stimulus in code, from directed sequences and seeded random traffic.
`tests/cases/` holds the planted mutants of the keep-first lines that the configuration lists as
faults. Nothing in the tests is taken from elsewhere, so `tests/fixtures/` does not exist.

## Documents

| File | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: data flow, sizes, budgets, floorplan, clocks, grid |
| [doc/interface.rst](doc/interface.rst) | ports, registers, framing, checks, records, resets, TAP |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, taps, clocks, budgets, supply and metal-only ECOs for the chip top |
| [doc/spare_groups.rst](doc/spare_groups.rst) | each spare group's place and its flops' clock nets (generated) |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
