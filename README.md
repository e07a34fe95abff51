# Cowfish-TCU

Cowfish-TCU is the transaction compare unit of one 16-lane tester pin group. It deskews 16 lanes of
8-bit words from the device's tagged split-transaction memory bus, frames the read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure on a 64-bit stream. It is one flat hard block,
`cowfish_tcu`, in IHP SG13G2 at 133 MHz, with 48 tags in flops, eight two-port SRAMs for the expected
data and masks, three single-port SRAMs for the fail log, a memory BIST and a JTAG TAP.

<img src="runs/layout.png" alt="Release 1.3 and 1.4 placement: store column in the middle, fail log in the south-west, spare groups in green" width="400"> <img src="runs/layout-main.png" alt="Main's layout of run signoff-12, not a release: the same floorplan, with the port cells along the edges" width="400">

The left picture is the placement of releases 1.3 and 1.4 (`make runs/layout.png` on release 1.3, commit 7eb9139).
The right one is main's layout, that of release 1.5 as it stands, not a release, drawn by
`flow/picture.tcl` (`VIEW=layout`) from the final DEF of run [signoff-12](runs/signoff-12.rst).

## Status

Release 1.4.1 is the released database: commit 93ab0c3, checked by run
[signoff-11](runs/signoff-11.rst). That run is a whole `make signoff SIGNOFF_ARGS=--record` on a clean
clone of commit 9d9d0c0 with an empty `build/` on a new machine, then `--release`, `make handoff` and
`make handoff-timing` on the same clone pulled to 93ab0c3, which adds only the records and a picture. It
rebuilt release 1.3 from the RTL with the taped-out checksum (d2876848...a008), release 1.4's ECO on it
with signoff-10's (0851a3c7...e471) and release 1.4.1's ECO on that (5cad8dde...b2bc), and gave SIGNOFF
PASS in every group that applies, the lock and the [frozen] table included, every check of the project's
own that release 1.4 passed and the capture reset test, and passed `--release`, `make handoff` and `make
handoff-timing`. Main's `make signoff` writes that commit's tree beside the checkout, as
`CHECKOUT-release-1.4.1` in the checkout's parent folder with its `build/` in the checkout's
`build/release-1.4.1`, requires the sign-off command's lock group to pass there for both release
configurations (`tests/release_lock.sh`), and signs off releases 1.4 and 1.4.1 there again. In run
[signoff-13](runs/signoff-13.rst), a whole `make signoff` from a clean clone of 47374b9, it rebuilt all
three DEFs with their released checksums and gave `PASS lock 1 of 1` and SIGNOFF PASS in 32 groups for
`cowfish_tcu-eco` and `cowfish_tcu-overflow`, with every own check and test passed (`make port-inputs`
recorded, as in release 1.3). `make handoff` at
93ab0c3 hands release 1.4.1 off. The table below is release 1.4.1's.

Release 1.4.1 is release 1.4 with the capture FIFO's overflow toggle taken to the core clock through
three stages, so that a capture reset after a FIFO overflow logs no FIFO_OVERFLOW record, sets no flag
and stops nothing ([section below](#release-141-no-overflow-report-from-a-capture-reset)).

Release 1.5, the spin with 1.4's function in the source and clock, reset and port inputs built for the
hand-off, is main's layout, and it is not a release. In run [signoff-12](runs/signoff-12.rst), laid out
from an empty `build/`, the sign-off command gave SIGNOFF PASS for it in 31 groups with the lock, and
every own check and test passed but `make check-tree`, which misses the SRAM clocks' band on two
macros. That miss, the clock roots and the sequencer inputs' delay cells stand in `signoff/pending`, so
`make signoff` ends OPEN on them. No `--release` run or hand-off has been made of it. Its section below
has its figures. Run [signoff-13](runs/signoff-13.rst), a whole `make signoff` from a clean clone of
47374b9 with an empty `build/`, took 2 h 14 min, gave main's layout SIGNOFF PASS with signoff-12's
figures and ended OPEN on the same rows.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| setup, every mode, slow corner, 5% OCV | no violation | func and bist +0.970 ns, shift +5.537 ns | signoff-11 | met |
| hold, every mode, fast corner | no violation | +0.090 ns | signoff-11 | met |
| static IR drop at the peak workload | 1.6% a rail (2% at 1.25 x peak) | 0.23% (worst rail) at 127.4 mW | signoff-11 | met |
| supply EM at 1.25 x peak, 125 C, ten years | 35% of the LEF DC limit | worst 0.73 (Metal4 macro pin); Metal1 0.68, Metal5 0.67, TopVia1 0.19 | signoff-11, `make check-em` | met |
| clock trunks on a double rule | every net above the leaf drivers | 695 of 695 trunk nets | signoff-11, `make check-trunks` | met |
| stop-on-fail | at most 9 core cycles | 7 cycles, with `status_no_stop` at 0 and at 1 | signoff-11, `tests/stop_latency.sh` | met |
| no overflow report from a capture reset | no FIFO_OVERFLOW record, flag or stop | none with `capture_up`'s crossing held one edge behind | signoff-11, `tests/capture_reset_overflow.sh` | met |
| compare rate, workload run | at least 99% | 99.98% | signoff-11 | met |
| keep-first drain at the heaviest load | one record every 3 core cycles | every 3 cycles | signoff-11 | met |
| outline and utilization | 3:2 at 53%, fixed at RTL freeze | die 1,506.72 x 2,260.44 um, 53.2%, 33,540 logic cells and 1,547 spare cells placed | signoff-11, `make cell-classes` of main with `SPARE_RELEASED` | met |
| metal-only ECO | no cell added, removed, moved or resized; TopVia1 and above unchanged | 0, 0, 0, 0; 5 nets rerouted against a goal of 9; Metal1 to Metal5 and Via1 to Via4 changed | signoff-11 ([frozen], goals) | met |
| ECO start | release 1.4's DEF of signoff-10 | SHA-256 0851a3c7...e471 | signoff-11, `make overflow-start` | met |
| DRC and LVS | clean | 0 markers, LVS pass | signoff-11 | met |
| scan shift and BIST on the final netlist | pass | 16 chains intact with the used spare flops; BIST done, no memory failed | signoff-11, `make check-scan check-bist-netlist` | met |
| four-state reset | no control output or STATUS stop state unknown | pass | signoff-11, `tools/reset_xcheck.sh` | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines and branches 100% (one exclusion); 30 of 30 and 19 of 20; 5 of 5 ECO faults | signoff-11 | met |
| tapped nets | at most 8 loads on every net that the ECO touched | 5 nets, at most 7 | signoff-11, `make check-overflow-nets` | met |
| spare groups after the ECOs | recorded, not held to 200 um | 88 whole groups of 92, worst reach 286.9 um | signoff-11, `make check-spares` | recorded |
| no dead cells | no placed cell without a load but spares, fill, ties and diodes | none | signoff-11, `make check-dead-cells` | met |
| sequencer inputs | no delay cell (design review M3: recorded, not required) | 281 of 281 carry one, as in 1.3 | signoff-11, `make port-inputs` | open |

Power, IR drop and EM rest on the typical Liberty and the SRAMs' typical tables, so they are
estimates. Open on release 1.4.1, as on 1.4, each addressed by release 1.5 as below:

- Each of the 281 sequencer inputs carries a hold delay cell. By run 024's hold formula with 1.4's fast
  mean of 1.125 ns, the worst input's register would have to sit 0.151 ns ahead of the mean at the fast
  corner, about 0.34 ns at the slow one, outside the core tree's 0.3 ns bound, so 1.5 keeps them too.
- The core reset's tree is reshaped by design repair (4 to 17 cells from the synchronizer on 1.4, by
  `make check-tree`). In 1.5 every load is 10 cells deep (run signoff-12).
- The timing views lump a port's wire, and that of the clock pins that time it, on the pin, and on 1.4
  no port is under the 20 fF that the Liberty view check needs to bound it with the signed-off drivers
  (`core_clk` 38.5 fF, `cap_clk` 118.5 fF in the slow view). With the drivers the views differ from flat
  timing by up to 41.8 ps (`scan_out[11]`), so the integration notes of 1.4 ask for flat timing at the
  ports. 1.5 puts one cell at every pin.
- The reset value of `status_no_stop` cannot be seen at the ports, since `stop_on_fail` resets to 0 and
  every CTRL write loads both bits. The four-state reset check holds it instead.
- The bench's own `seq_fail` model lets the flag rise up to four cycles before a record's detection, so
  it alone would miss a STATUS stop just ahead of a miscompare in the same packet. The stop-latency
  test's equality check (7 cycles at both settings of the bit) caught that case on release 1.3's RTL.
- Two mutants survive in `mbist`, registers that the core reset does not clear: `op_read` and
  `run_seen`. Both are equivalent at the ports ([op_read](runs/mutants-op-read.rst),
  [run_seen](runs/mutants-run-seen.rst)), so no test can catch them.

Closed in the source on main, for release 1.5 ([034](runs/034-clock-ratio-sweep.rst)):

- The bench's keep-first failure at a 7.95 ns core period ("delivered record 1 is burst record 40") was
  a bench expectation beyond the interface note, and the bench now passes a sweep of 576 runs at
  capture periods of 7.0 to 9.0 ns and capture-to-core ratios of 1.005 to 1.12 in both simulators.
- A FIFO_OVERFLOW record now meets a STATUS record in the bench's overflow phase, and the mutant that
  drops that term of the STATUS-only flag is a fault of the configuration, caught.

## Release 1.5: clock, reset and port inputs for the hand-off

Release 1.5 is laid out again from the RTL with 1.4's CTRL[4] in the source, and the same ports, pins,
pin order, outline, floorplan, grid, clocks, modes, port budgets and locked limits
([plan](doc/plan.rst), change review H1 to H3 in [doc/design_review.rst](doc/design_review.rst),
[035](runs/035-clock-reset-port-inputs.rst)).

- The RTL, model, testbench and tests carry `status_no_stop` as release 1.4's patches did, and its
  five mutants and the new FIFO_OVERFLOW one are faults of `signoff/cowfish_tcu.toml`. They also carry
  release 1.4.1's third overflow stage and its capture reset test. Main's flow and CI do not run the
  ECO stages; main's `make signoff` runs them at commit 93ab0c3.
- Every input port drives one buf_4 and every output port is driven by one, at the core's edge in
  front of its pin, and each clock port drives one buf_8 there, the root of its tree.
- SRAM clock branches from a far source go through a buffer of their own beside it, no branch moves
  its source's other sinks by more than 20 ps, and the clock-tree stage logs each branch.
- The core and capture resets are planned trees held through repair, leaves of seven loads, every
  load at one depth.
- `make check-tree` holds the core clock's spread, the SRAM clocks' lead, the reset depth and the
  recovery and removal floors of release 1.4. It fails on 1.4's own database (61 flops over 0.3 ns,
  reset loads 4 to 17 cells deep, 15 of 19 SRAM clock pins out of their band).
- The Liberty view check now fails unless every port is short enough to be bounded with the drivers,
  and fails on 1.4's hand-off.
- `make ci` passed from a clean clone with an empty HOME in 5 min 42 s at commit c05566e.

The routed-stage ECO puts two delay cells in front of each synchronizer's own reset pins, on each net
that feeds them: repair may split a port's long reset wire into a chain of buffers, and on this netlist
it feeds the two stages of `u_core_reset` from two nets of that chain. It then repairs setup, hold and
design rules on the sign-off's extraction, reroutes tapered clock trunks in rounds, and checks the
trunks again after its last route.

Run [signoff-12](runs/signoff-12.rst) against release 1.4 and the last partial layout, r4
([035](runs/035-clock-reset-port-inputs.rst)):

| Figure | 1.4 (signoff-10) | 1.5, layout r4 (partial) | main (signoff-12) |
|---|---|---|---|
| setup, func and bist, slow (ns) | +0.970 | +0.572 | +0.886 |
| hold, every mode, fast (ns) | +0.090 | -0.007 (removal in shift) | +0.066 |
| removal, shift, fast (ns) | +0.248 | -0.007 | +0.437 |
| recovery, func, slow (ns) | +2.677 | +3.557 | +3.882 |
| power at the peak workload (mW) | 127.44 | | 127.10 |
| IR drop, worst rail (%) | 0.23 | | 0.23 |
| supply EM, worst ratio | 0.73 | | 0.96 (a Metal1 rail) |
| clock trunk nets on the double rule | 695 of 695 | 702 of 712 | 720 of 720 |
| core flops against the mean, slow (ns) | -0.223 to +0.345 (61 over 0.3) | -0.198 to +0.253 | -0.137 to +0.144 |
| SRAM clocks ahead of the mean, slow (ns) | 0.594 to 1.035 | 0.270 to 0.899 | 0.422 to 0.787 |
| cells from the synchronizer to a core reset load | 4 to 17 | 11 at every load | 10 at every load |
| largest core reset leaf (loads) | 8 | 7 | 7 |
| sequencer inputs with a hold delay cell | 281 | 273 | 279 |
| worst spare reach (um) | 286.9 | 194.4 | 194.4 |
| logic cells, spare cells placed | 33,539, 1,548 | | 32,722, 1,564 |

Power, IR drop and EM are estimates, on typical tables. Still open on release 1.5, each a row of
`signoff/pending`:

- It is not a release: no `--release` run, `make handoff` or `make handoff-timing` has been made of it.
- The SRAM clocks of `u_store.u_msk1` (0.422 ns) and `u_store.u_msk3` (0.787 ns) miss their 0.45 to
  0.75 ns band, so `make check-tree` fails with 4 misses; the other nine macros are in it. Sizing their
  buffers on the extracted wires (r5) kept the trunk rounds from converging and was left out.
- The clock roots stand 14.9 to 16.5 um from their pins, not within 10 um: the first row lies 15.12 um
  from the south edge and the east margin is 10.08 um.
- 279 of the 281 sequencer inputs carry a hold delay cell, for the cause above.

## Release 1.4.1: no overflow report from a capture reset

A capture reset clears the capture FIFO's overflow toggle and the `capture_up` flag of the
configuration registers together, and each crosses to the core clock through its own synchronizer.
The overflow pulse is masked while the clear that `capture_up` gives is on, so the toggle's change
must not reach the core before that clear. Its synchronizer has three stages, one more than
`capture_up`'s, as the write pointer's has ([interface note, resets](doc/interface.rst),
[036](runs/036-overflow-eco.rst)). The deskew acknowledge, the other crossing that this reset changes,
needs no stage: if its reset value arrives first, the framer hunts one cycle earlier, as the clear
would make it do.

- Main's RTL, `signoff/cowfish_tcu.toml` and notes carry the third stage. Release 1.4.1 puts it into
  release 1.4's database as a metal-only ECO: `eco/overflow/` patches the copy of the sources that
  release 1.4's patches make, and `make signoff` at commit 93ab0c3 builds releases 1.3, 1.4 and 1.4.1
  and signs off the last with `signoff/cowfish_tcu-overflow.toml`.
- `make overflow-start` stops unless the rebuilt release 1.4 DEF has signoff-10's checksum, and was
  seen to stop on release 1.3's.
- Spare flop `spare_g18_flop0`, on an ungated core clock leaf 174 um from the synchronizer, is the
  third stage. Four pins move, and the five nets that they touch are routed again with the other
  35,214 held. Its reset is the net of the synchronizer's first two stages, and it keeps its place
  on scan chain 10.
- `tests/capture_reset_overflow.sh` makes the FIFO drop beats, then pulls the capture reset with the
  first stage of `capture_up`'s synchronizer held for one core edge, so that the toggle's crossing
  resolves one edge ahead, and wants no record, flag or stop. Zero-skew simulation hides the race, so
  the bench alone cannot see it. The test fails on release 1.4's RTL with five errors and passes on
  release 1.4.1's and on main's. `make signoff` and `make ci` run it.
- The ECO scripts and patches of releases 1.4 and 1.4.1 (`eco/`, `signoff/cowfish_tcu-eco.toml`,
  `signoff/cowfish_tcu-overflow.toml`) stay in main's tree, where nothing runs them. Main's `make
  signoff` and `make signoff-release` run those of commit 93ab0c3, in its tree beside the checkout.

<img src="runs/eco-overflow.png" alt="Release 1.4.1's ECO: spare_g18_flop0 in red beside the capture FIFO's synchronizer, its five rerouted nets in yellow" width="500">

The picture shows the used spare flop and the five rerouted nets on release 1.4.1's final DEF
(the command of `make runs/eco-overflow.png`, run by hand in run signoff-11's clone at commit 9d9d0c0).

| Figure | 1.4 (signoff-10) | 1.4.1 (signoff-11) |
|---|---|---|
| setup, func and bist, slow (ns) | +0.970 | +0.970 |
| hold, fast (ns) | +0.090 | +0.090 |
| power at the peak workload (mW) | 127.44 | 127.44 |
| IR drop, worst rail (%) | 0.23 | 0.23 |
| supply EM, worst ratio | 0.73 | 0.73 |
| clock trunk nets on the double rule | 695 of 695 | 695 of 695 |
| stop-on-fail (core cycles) | 7 | 7 |
| nets rerouted (goal) | 40 (48) | 5 (9) |
| whole spare groups, worst reach (um) | 89, 286.9 | 88, 286.9 |
| logic cells, spare cells placed | 33,539, 1,548 | 33,540, 1,547 |

## Release 1.4: STATUS records without stop

A test program that provokes error-status responses on purpose needs them logged without stopping the
sequencer. Release 1.4 adds CTRL[4] `status_no_stop` for that, as a metal-only ECO on the taped-out
release 1.3 ([033](runs/033-metal-eco.rst), [plan](doc/plan.rst), change review M1 to M4 in
[doc/design_review.rst](doc/design_review.rst)).

- The RTL, model, testbench and tests change as patches in `eco/` that make applies to a copy, so
  `make final` at commit f7169c3 still builds release 1.3. The interface note gives the bit and the
  case of one CTRL write that sets both bits with a STATUS record in flight.
- `make eco` stops unless the rebuilt 1.3 DEF has signoff-9's checksum, and was seen to stop on another.
- Three spare flops and 13 spare gates of groups g37, g76 and g28 make the bit, a STATUS-only flag
  beside `other_fail` and `transport_fail`, and the gate that clears `stop_on_fail` at the `seq_fail`
  gate for a STATUS-only record. Each used flop's reset went to the nearest reset net with seven loads
  or fewer. The ECO abandons no cell, and its spare list is 1.3's without the 16 used cells.
- The 40 nets that the patch touches are routed with every other net held as fixed wiring, so fill,
  taps and every other wire stay as released.
- The testbench, written from the interface note apart from the RTL patch, gained a STATUS phase after
  the framing run, with the design review's M2 case swept across the CTRL load edge, and STATUS records
  that meet TIMEOUT and PROTOCOL records. It fails on release 1.3's RTL. Five planted mutants of the
  changed lines are faults of `signoff/cowfish_tcu-eco.toml`.
- The three Verilator runs at a 7.90 ns core period that failed in 1.3's keep-first peak phase came
  from the bench, which gave a PROTOCOL record a fixed 36 cycles to be written. The note lets it wait
  for a cycle without a MISCOMPARE or header record, which under the heaviest load comes once per run of
  FIFO output beats (about 80 cycles at 7.90 ns). The bench also read the period after its core clock
  had started, so the two simulators disagreed. Both are fixed in main's bench, which the 1.4 copy
  patches, and on release 1.3's RTL a sweep of all 12 runs from 7.20 to 7.90 ns passes 432 of 432 in
  Verilator (17 failed before). The sweep was not repeated on the patched copy.

| Figure | 1.3 (signoff-9) | 1.4 (signoff-10) |
|---|---|---|
| setup, func and bist, slow (ns) | +0.970 | +0.970 |
| hold, fast (ns) | +0.090 | +0.090 |
| power at the peak workload (mW) | 127.42 | 127.44 |
| IR drop, worst rail (%) | 0.23 | 0.23 |
| supply EM, worst ratio | 0.73 | 0.73 |
| clock trunk nets on the double rule | 695 of 695 | 695 of 695 |
| stop-on-fail (core cycles) | 7 | 7 |
| whole spare groups, worst reach (um) | 92, 193.9 | 89, 286.9 |
| sequencer inputs: setup at slow, hold at fast (ns) | +0.971 to +1.335, +0.105 to +0.293 | +0.970 to +1.335, +0.105 to +0.293 |
| logic cells, spare cells placed | 33,523, 1,564 | 33,539, 1,548 |

The 1.3 figures of the sequencer inputs were measured on the rebuilt 1.3 layout (`make port-inputs` on
a slack-only run of `signoff/cowfish_tcu.toml`, run 033). `git checkout bc90c3e` (release 1.3)
rebuilds release 1.3, and so does `make final` at commit f7169c3: its DEF has the taped-out checksum. A clone of
release 1.2 (commit 24cec77) rebuilt 1.1.1's DEF and 1.2's ECO DEF with the checksums of run signoff-8;
release 1.1.1's own commit (78d3b04) was not checked out.

## Release 1.3: the next spin

Release 1.3 (commit bc90c3e, run [signoff-9](runs/signoff-9.rst)) is the taped-out
database. It is laid out again from the RTL, with the ports, pins, outline, clocks, modes, port budgets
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
limits. `git checkout 24cec77` rebuilds release 1.2 (`make eco` and `make signoff`
there), and `git checkout 78d3b04` rebuilds 1.1.1.

## Reset-tree candidate

Commit 8d34b5e (once branch `candidate-1.2-reset-tree`, run [signoff-7](runs/signoff-7.rst)) holds the core
reset as a planned tree on the flow of 1.1.1: every one of the 2,507 reset loads sits 7 cells from the
synchronizer ([030](runs/030-reset-tree-held.rst)). It passes the sign-off command, `--release` and
every own check, but its core clock tree came out wider (89 flops more than 0.3 ns from the mean, none in
1.1.1), its setup slack is +0.654 ns, and `make handoff-timing` misses its Liberty view bound by 0.4 ps
at `scan_out[3]`. It was not taken. Its picture is [runs/layout-reset-tree.png](runs/layout-reset-tree.png).

## Release 1.2

Release 1.2 (commit 24cec77, run [signoff-8](runs/signoff-8.rst)) added the keep-first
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
the layout and the hand-off. `git checkout c2532be` still rebuilds 1.0.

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

Release 1.0 is commit c2532be (run [signoff-4](runs/signoff-4.rst)), with 73 ps of
setup and 33 ps of hold.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench, coverage and mutants through the sign-off command, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make final` | RTL to routed GDS, each stage redone only when its inputs' content changes, and the spare list |
| `make signoff` | main's layout through the sign-off command with `signoff/cowfish_tcu.toml` and the project's own checks on it (`make check-tree` among them), then `make signoff-release`; ends OPEN, and passes, when every failure is a check of main's layout with a row in `signoff/pending`; `SIGNOFF_ARGS=--record` records main's figures |
| `make signoff-release` | commit 93ab0c3's tree written beside the checkout as `CHECKOUT-release-1.4.1`, its `build/` a link to `build/release-1.4.1` (the checkout must hold the commit), `tests/release_lock.sh` on it, and its `make signoff-1.4` and `make signoff` there: releases 1.3, 1.4 and 1.4.1 built, 1.4 and 1.4.1 through the sign-off command (`cowfish_tcu-eco`, `cowfish_tcu-overflow`) and the project's own checks; `make handoff` at 93ab0c3 hands 1.4.1 off |
| `make check-tree SIGNOFF_RUN=...` | the core clock's spread, the SRAM clocks' lead, the core reset tree's depth and leaves, and recovery and removal against release 1.4's floors, from a sign-off run |
| `make handoff` | the views, reports and spare list for chip integration under `build/handoff/`, from the final layout and the sign-off run in `build/signoff/cowfish_tcu` |
| `make handoff-timing SIGNOFF_RUN=...` | the hand-off views in a fresh timing session against every endpoint of that sign-off run, then the timing views against flat timing, with every port held to the drivers' bound (`make handoff-liberty`) |
| `make port-inputs SIGNOFF_RUN=... RUN_NAME=...` | every sequencer input path at both corners from a sign-off run; fails while any input carries a hold delay cell |
| `make check-spares SPARE_TABLE=doc/spare_groups.rst` | the spare group check, writing the group table; after a metal-only ECO it takes `SPARE_LIST` and `SPARE_RELEASED` |
| `tests/capture_reset_overflow.sh` | a FIFO overflow, then a capture reset with `capture_up`'s crossing held one core edge behind the overflow toggle's; fails on any FIFO_OVERFLOW record, flag or stop (run by `make ci` and `make signoff`) |
| `tests/release_lock.sh TREE` | the sign-off command's lock group of `cowfish_tcu-eco` and `cowfish_tcu-overflow` in the release tree; fails unless each passes, so N/A fails (run by `make signoff` and `make signoff-release`, since it needs the locked files) |
| `tests/clock_sweep.sh` | every bench run at capture periods of 7.0 to 9.0 ns and capture-to-core ratios of 1.005 to 1.12, in Verilator and in the four-state simulator |
| `make model` | the two Murphi models of the tag protocol (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder. The build needs OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, OpenROAD, KLayout, `patch`, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence
tools are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

`.ci/run`, which installs pytest and runs `make ci`, passed from a clean clone with an empty HOME in
4 min 8 s at commit 13d0310.

The testbenches build their stimulus in code, from directed sequences and seeded random traffic.
The top-level testbench takes the core and capture periods (`+period_ns`, `+cap_period_ns`) and runs
unchanged at any pair with the core the faster ([034](runs/034-clock-ratio-sweep.rst)).
`tests/cases/` holds the planted mutants that the configuration lists as faults: those of the
keep-first lines and those of CTRL[4] and the STATUS-only flag. Nothing in the tests is taken from
elsewhere, so `tests/fixtures/` does not exist.

## Documents

| File | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: data flow, sizes, budgets, floorplan, clocks, grid |
| [doc/interface.rst](doc/interface.rst) | ports, registers, framing, checks, records, resets, TAP |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, taps, clocks, budgets, supply and metal-only ECOs for the chip top |
| [doc/spare_groups.rst](doc/spare_groups.rst) | each spare group's place and its flops' clock nets (generated) |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
