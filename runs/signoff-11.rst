Eleventh whole sign-off run (release 1.4.1)
===========================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9d9d0c0 beside the working checkout,
with an empty ``build/`` on a new machine, so the lock was compared too. It built release 1.3 from the
RTL, release 1.4's ECO on it and release 1.4.1's ECO on that, and each start check held its DEF to the
released checksum::

   taped-out DEF d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008
   start DEF     d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008
   ECO START PASS
   release 1.4 DEF 0851a3c7643dbb72c71217174dc915ec43c9de84d791dbd7fe050e42b49ae471
   start DEF       0851a3c7643dbb72c71217174dc915ec43c9de84d791dbd7fe050e42b49ae471
   ECO START PASS
   patch: 5 nets touched, 0 created
   held: 35214 nets

The release 1.4.1 DEF's SHA-256 is 5cad8ddeeca04d71e4bde67fc8ad971e579d28df2250d3ac1f11e00a9c6ab2bc.
Its figures are in ``runs/signoff.csv`` under ``cowfish_tcu-overflow``. Excerpts of the run's output::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  bench        17 of 17 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 85 s
   PASS  crossings    15 of 15 items passed, 89 s
   PASS  slack        63 of 63 items passed, 99 s
   PASS  frozen       11 of 11 items passed, 151 s
   PASS  coverage     4 of 4 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 209 s
   PASS  power        5 of 5 items passed, 239 s
   PASS  mutants      2 of 2 items passed, 329 s
   PASS  ir           2 of 2 items passed, 345 s
   PASS  lvs          11 of 11 items passed, 499 s
   PASS  drc          3 of 3 items passed, 1138 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 67 s
   SIGNOFF PASS cowfish_tcu-overflow: 31 passed; not applicable: rebuilt, levels, record
   core_clk: 1292 tree nets, 544 trunk nets, 544 on a double rule (25 of them so short that all is pin access)
   cap_clk: 448 tree nets, 141 trunk nets, 141 on a double rule (0 of them so short that all is pin access)
   jtag_tck: 48 tree nets, 10 trunk nets, 10 on a double rule (0 of them so short that all is pin access)
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   dead cell check passed: every checked cell drives a load
   groups used by the ECO: 4 (g18 g28 g37 g76)
   spare groups: 88 whole of 92 listed
   worst reach: 286.9 um, from _27727_ at (323.52, 901.53) to group g24 (to a whole group after the ECO, recorded, not held to 200 um)
   tapped nets passed: every touched net has at most 8 loads
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   CAPTURE RESET OVERFLOW PASS: capture_up held one edge, no FIFO_OVERFLOW record and flags 0 for 598 cycles, 0 TIMEOUT, 8 reads compared, MISCOMPARE stopped
   RESET XCHECK PASS
   281 sequencer inputs, run cowfish_tcu-overflow; mean clock arrival 2.557 ns slow, 1.125 ns fast
   hold slack at fast (ns): +0.105 to +0.293; setup slack at slow (ns): +0.970 to +1.335
   FAIL: 281 items
   port-inputs fails, as release 1.3 did: recorded, not required
   sign-off and own checks passed

``make port-inputs`` fails, as design review case M3 expects, on the 281 hold delay cells of release
1.3, which a metal-only ECO cannot remove. Its figures are those of release 1.4.

The goals group holds the ECO to its goals: 0 cells added, removed, moved and resized, and 5 nets
rerouted against 9. The frozen group kept ``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order`` and ``outline`` with no exception, and TopVia1 to TopMetal2 as frozen layers.
``eco/masks.py`` on the release 1.4 and 1.4.1 DEFs found changed shapes on Metal1 to Metal5 and Via1 to
Via4 in the five touched nets. The five faults are release 1.4's planted mutants, applied to the twice
patched sources, all caught.

Against release 1.4
-------------------

============================================ ================ ================
Figure                                       signoff-10       signoff-11
============================================ ================ ================
setup slack, func and bist, slow (ns)        +0.970           +0.970
setup slack, shift, slow (ns)                +5.537           +5.537
hold slack, every mode, fast (ns)            +0.090           +0.090
power at the peak workload (mW)              127.44           127.44
IR drop, VDD and VSS (%)                     0.21, 0.23       0.21, 0.23
supply EM, worst ratio                       0.73             0.73
clock trunk nets on the double rule          695 of 695       695 of 695
stop-on-fail, bit at 0 and 1 (core cycles)   7, 7             7, 7
nets rerouted (goal)                         40 (48)          5 (9)
whole spare groups, worst reach (um)         89, 286.9        88, 286.9
logic cells placed                           33,539           33,540
spare cells placed                           1,548            1,547
utilization (%)                              53.2             53.2
synthesis cells                              22,040           22,006
scan chains, core and capture (flops)        426 to 431,      426 to 431,
                                             388 to 389       388 to 389
lines and branches covered (%)               100, 100         100, 100
mutants caught, all and control              29/30, 19/20     30/30, 19/20
planted faults caught                        5 of 5           5 of 5
============================================ ================ ================

IR drop, power and EM rest on the typical Liberty and the SRAMs' typical tables, so they are estimates.
The logic and spare cell counts are from main's ``checks/cell_classes.py`` with release 1.3's spare list
as the released one, run by hand on this run's DEF. The synthesis cell count is that of the twice
patched RTL, which the equivalence check compares with the layout's netlist; the layout's own cells are
those of release 1.3 with the spare cells taken. The mutant draw differs from signoff-10's because the
sources differ; the one survivor is ``op_read`` in ``mbist``, a register that the core reset does not
clear and that is equivalent at the ports (`mutants-op-read <mutants-op-read.rst>`_).

Release run and hand-off
------------------------

The first attempt at the release run gave both flags at once (``SIGNOFF_ARGS="--release --record"``),
which the command refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the record run above came first. Its figures were committed (93ab0c3, with the ECO's picture), the
clone was pulled to that commit, and ``signoff run signoff/cowfish_tcu-overflow.toml --release --out
build/signoff/cowfish_tcu-overflow-release`` gave::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cowfish_tcu-overflow: 32 passed; not applicable: rebuilt, levels

From the record run, ``make handoff SIGNOFF_RUN=build/signoff/cowfish_tcu-overflow`` passed (LEF
abstract and stand-alone constraints checks), and ``make handoff-timing
SIGNOFF_RUN=build/signoff/cowfish_tcu-overflow`` passed::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   liberty view check passed: every port within 5 ps with one input transition, and every short port with the drivers (0 short ports)

All 72 worst slacks were 0.0 ps off. With one input transition the views agree with flat timing within
2.7 ps (``scan_out[0]``, typical), and with the drivers they differ by up to 41.8 ps (``scan_out[11]``,
slow), as in release 1.4, since no port is short enough for the bound.

The generated tables of the integration notes were rewritten from this run's hand-off reports
(``checks/integration_tables.py``). They differ from signoff-10's only in the run's name and in one
count of Metal1 rail items (85,638 against 85,641).
