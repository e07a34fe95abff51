# Cowfish-TCU

Cowfish-TCU is the transaction compare unit of one 16-lane tester pin group. It deskews 16 lanes of
8-bit words from the device's tagged split-transaction memory bus, frames the read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure on a 64-bit stream. It is one flat hard block,
`cowfish_tcu`, in IHP SG13G2 at 133 MHz, with 48 tags in flops, eight two-port SRAMs for the expected
data and masks, three single-port SRAMs for the fail log, a memory BIST and a JTAG TAP.

<img src="runs/layout.png" alt="Placed and routed block: store column in the middle, fail log in the south-west" width="400">

## Status

Release 1.0 is commit c2532be (tag `release-1.0`), checked by run [signoff-4](runs/signoff-4.rst), a
whole `make signoff` from a clean clone: the sign-off command gives SIGNOFF PASS in every group that
applies, and every check of the project's own passes. Nothing stands in `signoff/pending`.
`signoff run --release` on the same netlist and layout gave SIGNOFF PASS with the lock compared.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| setup, every mode, slow corner, 5% OCV | no violation | func and bist +0.073 ns, shift +5.55 ns | signoff-4 | met |
| hold, every mode, fast corner | no violation | +0.033 ns | signoff-4 | met |
| static IR drop at the peak workload | 1.6% a rail (2% at 1.25 x peak) | 0.175% (VSS), 0.162% (VDD) at 125.2 mW | signoff-4 | met |
| supply EM at 1.25 x peak, 125 C, ten years | 35% of the LEF DC limit | worst 0.88 (Metal1 rail); Metal5 0.67, TopVia1 0.19 | signoff-4, `make check-em` | met |
| clock trunks on a double rule | every net above the leaf drivers | 697 of 697 trunk nets | signoff-4, `make check-trunks` | met |
| stop-on-fail | at most 9 core cycles | 7 cycles | signoff-4, `tests/stop_latency.sh` | met |
| compare rate, workload run | at least 99% | 99.98% | signoff-4 | met |
| outline and utilization | 3:2 at 53%, fixed at RTL freeze | 52.6%, die 1,506.72 x 2,260.44 um | signoff-4 | met |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | signoff-4 | met |
| scan shift and BIST on the final netlist | pass | 16 chains intact; BIST done, no memory failed | signoff-4, `make check-scan check-bist-netlist` | met |
| four-state reset | no control output unknown | pass | signoff-4, `tools/reset_xcheck.sh` | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 100% (one exclusion); 30 of 30 and 19 of 20 | signoff-4 | met |

Power, IR drop and EM rest on the typical Liberty and the SRAMs' typical tables, so they are
estimates. The margins are thin: 73 ps of setup and 33 ps of hold. The supply grid is a graded Metal5
mesh sized from the current and signal maps of the first layout ([018](runs/018-graded-mesh.rst)).
Supply EM was open until the EM check judged each cell's supply pin with its cell's own current: the
items it had flagged carried rail current that the solver's mesh routed through the pins' nodes (run
018). The sequencer's inputs still carry one hold delay cell each, inside their 65% budget, and the
core clock's skew over all flops reads 0.86 ns on the extracted wires
([019](runs/019-port-clocks-and-eco.rst), [020](runs/020-release-handoff.rst)). The cell count as
placed, against the planned 31,000, is accounted for by class in
[runs/rtl-freeze.rst](runs/rtl-freeze.rst).

## Release 1.0

- Commit c2532be, tag `release-1.0`: RTL frozen at 90928a6, the graded Metal5 mesh, the tree built from
  buf_4 and up with its skew bounded, and an ECO stage on the routed database for slew, capacitance,
  hold and tapered clock trunks.
- Signed off: run signoff-4, every group in all three modes at the slow, typical and fast corners, and
  every check of the project's own. `signoff run --release`: SIGNOFF PASS, 30 groups.
- Hand-off: `make handoff` builds the GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three
  corners and the constraints of each mode, with the reports and the integration notes
  ([doc/integration.rst](doc/integration.rst)). Read in a fresh session, the views give the sign-off's
  register-path slack exactly; paths through ports differ by up to 10.2 ps, over the check's 5 ps, so
  `make handoff-timing` fails ([020](runs/020-release-handoff.rst)). This is the one open item of the
  hand-off.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench through the sign-off command, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make final` | RTL to routed GDS, each stage redone only when its inputs' content changes |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks; `SIGNOFF_ARGS=--record` records its figures |
| `make handoff` | the views and reports for chip integration under `build/handoff/`, from the sign-off run in `build/signoff/cowfish_tcu` |
| `make handoff-timing SIGNOFF_RUN=...` | the hand-off views in a fresh timing session against every endpoint of that sign-off run, then the timing views against flat timing (`make handoff-liberty`) |
| `make model` | the two Murphi models of the tag protocol (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder. The build needs OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, OpenROAD, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence
tools are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

`make ci` passed from a clean clone with an empty HOME in 4 min 23 s (commit 53a7e0b).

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
