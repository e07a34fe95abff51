# Cowfish-TCU

Cowfish-TCU is the transaction compare unit of one 16-lane tester pin group. It deskews 16 lanes of
8-bit words from the device's tagged split-transaction memory bus, frames the read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure on a 64-bit stream. It is one flat hard block,
`cowfish_tcu`, in IHP SG13G2 at 133 MHz, with 48 tags in flops, eight two-port SRAMs for the expected
data and masks, three single-port SRAMs for the fail log, a memory BIST and a JTAG TAP.

<img src="runs/layout.png" alt="Routed layout" width="300">

## Status

The sign-off command passes on the routed layout (SIGNOFF PASS, run [signoff-2](runs/signoff-2.rst),
layout and RTL of commit 991d4f0). Two of the project's own checks still fail, so the block is **not
signed off**: the supply EM check (74 grid items over the derated limit at the peak workload) and the
clock trunk check (one net with 12 um of default-width wire). Both stand in `signoff/pending`.

| Target | Limit | Measured | Run | Status |
|---|---|---|---|---|
| setup, every mode, slow corner, 5% OCV | no violation | func and bist +0.370 ns, shift +5.51 ns | signoff-2 | met |
| hold, every mode, fast corner | no violation | +0.030 ns | signoff-2 | met |
| static IR drop at the peak workload | 1.6% (2% at 1.25 x peak) | 0.30% (VSS), 0.27% (VDD) at 123.6 mW | signoff-2 | met |
| supply EM at 1.25 x peak | 35% of the LEF DC limit | worst 1.59 of that (Metal1 cell pin), Metal5 1.47, 74 items over | signoff-2, `make check-em` | **open** |
| clock trunks on a double rule | every net above the leaf drivers | 937 of 938 | signoff-2, `make check-trunks` | **open** |
| stop-on-fail | at most 9 core cycles | 7 cycles | `tests/stop_latency.sh` | met |
| compare rate, workload run | at least 99% | 99.98% | signoff-2 | met |
| utilization | 53%, 3:2 outline | 52.5%, core 1,486.6 x 2,230.2 um | signoff-2 | met |
| DRC and LVS | clean | 0 markers (main and extra rules), LVS pass | signoff-2 | met |
| scan shift and BIST on the final netlist | pass | 16 chains intact; BIST done, no memory failed | `make check-scan check-bist-netlist` | met |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | lines 100%, branches 100% (one exclusion); 30 of 30 and 19 of 20 | signoff-2 | met |

The power figure rests on the typical Liberty, and the macros' part on their typical tables with the
accesses that the bus leaves out added as derived in the plan, so it is an estimate. The block has
33,514 cells as placed (plan: about 31,000) at 48 tags, the smallest window that the requirements
accept. `make ci` passed from a clean clone with an empty HOME in 5 min 25 s.

The RTL is frozen at commit 90928a6 with the outline above ([runs/rtl-freeze.rst](runs/rtl-freeze.rst)).

The next work is the grid. Near the centre-line taps the Metal1 rails share the east-west spread with
the Metal5 mesh, and the grid was sized on 74.9 mW against the windowed peak's 123.6 mW. A Metal5 strap
between every pair of rails passed the EM check in a trial (worst 0.91, run
[016](runs/016-supply-spread.rst)) but left hold 3 ps short at a store macro input after the rebuilt
placement and tree, so it is not yet in the flow. After it comes an ECO stage for the tapered trunk net.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench through the sign-off command, the flow through global placement with its checks, the equivalence proof and the early sign-off |
| `make final` | RTL to routed GDS, each stage redone only when its inputs' content changes |
| `make signoff` | the whole sign-off run on the final layout, then the project's own checks |
| `make handoff` | the views for chip integration under `build/handoff/` |
| `make model` | the two Murphi models of the tag protocol (outside CI; needs the `rumur` package) |

`build/` may be a link to a cache folder. The build needs OpenROAD-flow-scripts with the IHP SG13G2
platform, the IHP SG13G2 kit, Verilator, Yosys, OpenROAD, KLayout, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout, simulation and equivalence
tools are named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).

## Documents

| File | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the plan: data flow, sizes, budgets, floorplan, clocks, grid |
| [doc/interface.rst](doc/interface.rst) | ports, registers, framing, checks, records, resets, TAP |
| [doc/design_review.rst](doc/design_review.rst) | review findings, their fixes and the tests that cover them |
| [doc/integration.rst](doc/integration.rst) | hand-off views, pins, taps and clocks for the chip top |
| [runs/](runs/) | the table of layout runs and a record of each run that decided something |
