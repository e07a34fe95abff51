Tenth whole sign-off run (release 1.4)
======================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit f7169c3 beside the working checkout, so
the lock was compared too. The clone's ``build/`` was empty when it first built release 1.3 from the RTL
at commit 5805697. That run stopped at equiv and size, since ``make signoff`` did not yet synthesize the
patched RTL. The clone was then pulled to f7169c3, which changed only the testbench and the Makefile, so
the layout stages were reused by their inputs' content. The rebuilt release 1.3 DEF has the taped-out
checksum, and the ECO's DEF equals that of the main checkout's run 033::

   taped-out DEF d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008
   start DEF     d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008
   ECO START PASS
   ECO DEF       0851a3c7643dbb72c71217174dc915ec43c9de84d791dbd7fe050e42b49ae471

Its figures are in ``runs/signoff.csv`` under ``cowfish_tcu-eco``, a name that release 1.2's ECO used
before.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  slack        63 of 63 items passed, 255 s
   PASS  frozen       11 of 11 items passed, 391 s
   PASS  rtl          6 of 6 items passed, 406 s
   PASS  gatesim      24 of 24 items passed, 427 s
   PASS  power        5 of 5 items passed, 507 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 740 s
   PASS  lvs          11 of 11 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 2854 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 114 s
   SIGNOFF PASS cowfish_tcu-eco: 31 passed; not applicable: rebuilt, levels, record
   core_clk: 1292 tree nets, 544 trunk nets, 544 on a double rule (25 of them so short that all is pin access)
   cap_clk: 448 tree nets, 141 trunk nets, 141 on a double rule (0 of them so short that all is pin access)
   jtag_tck: 48 tree nets, 10 trunk nets, 10 on a double rule (0 of them so short that all is pin access)
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   dead cell check passed: every checked cell drives a load
   groups used by the ECO: 3 (g28 g37 g76)
   spare groups: 89 whole of 92 listed
   worst reach: 286.9 um, from _27727_ at (323.52, 901.53) to group g24 (to a whole group after the ECO, recorded, not held to 200 um)
   tapped nets passed: every touched net has at most 8 loads
   FIGURE stop_latency_cycles 7
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   FIGURE stop_latency_status_no_stop_cycles 7
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   RESET XCHECK PASS
   281 sequencer inputs, run cowfish_tcu-eco; mean clock arrival 2.557 ns slow, 1.125 ns fast
   hold slack at fast (ns): +0.105 to +0.293; setup slack at slow (ns): +0.970 to +1.335
   FAIL: 281 items
   port-inputs fails, as release 1.3 did: recorded, not required
   sign-off and own checks passed

``make port-inputs`` fails, as design review case M3 expects, on the 281 hold delay cells of release
1.3, which a metal-only ECO cannot remove. Its figures are within a picosecond of release 1.3's
(run 033).

The goals group holds the ECO to its goals: 0 cells added, removed, moved and resized, and 40 nets
rerouted against 48. The frozen group kept ``base_layers``, ``placement``, ``clock_tree``, ``ports``,
``pins``, ``pin_order`` and ``outline`` with no exception, and TopVia1 to TopMetal2 as frozen layers.

Against release 1.3
-------------------

============================================ ================ ================
Figure                                       signoff-9        signoff-10
============================================ ================ ================
setup slack, func and bist, slow (ns)        +0.970           +0.970
setup slack, shift, slow (ns)                +5.537           +5.537
hold slack, every mode, fast (ns)            +0.090           +0.090
power at the peak workload (mW)              127.42           127.44
IR drop, VDD and VSS (%)                     0.21, 0.23       0.21, 0.23
supply EM, worst ratio                       0.73             0.73
clock trunk nets on the double rule          695 of 695       695 of 695
stop-on-fail, bit at 0 and 1 (core cycles)   7                7, 7
whole spare groups, worst reach (um)         92, 193.9        89, 286.9
logic cells placed                           33,523           33,539
spare cells placed                           1,564            1,548
utilization (%)                              53.2             53.2
synthesis cells                              22,005           22,040
scan chains, core and capture (flops)        426 to 431,      426 to 431,
                                             388 to 389       388 to 389
lines and branches covered (%)               100, 100         100, 100
mutants caught, all and control              30/30, 19/20     29/30, 19/20
planted faults caught                        4 of 4           5 of 5
============================================ ================ ================

IR drop, power and EM rest on the typical Liberty and the SRAMs' typical tables, so they are estimates.
The ECO adds 16 small cells to the switching logic and about 5.6 mm of wire, and power rose by 0.02 mW.
The timing, IR drop and EM figures are those of release 1.3 to the digits shown, since no cell moved and
the 40 rerouted nets lie off the worst paths. The setup and hold of the ECO's own endpoints are in run
033.

The mutant survivors are in ``mbist``, both registers that the core reset does not clear:
``op_read`` as in earlier releases, and ``run_seen``, which the patched copy's draw now reaches too.

``signoff run --release`` on the same clone (``--out build/signoff/cowfish_tcu-eco-release``) gave
SIGNOFF PASS in 32 groups, the record's 23 figures among them. From this run, ``make handoff
SIGNOFF_RUN=build/signoff/cowfish_tcu-eco`` passed (LEF abstract and stand-alone constraints checks), and
``make handoff-timing SIGNOFF_RUN=build/signoff/cowfish_tcu-eco`` passed::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   liberty view check passed: every port within 5 ps with one input transition, and every short port with the drivers (0 short ports)

All 72 worst slacks were 0.0 ps off. With one input transition the views agree with flat timing within
2.7 ps (``scan_out[0]``, typical), and with the drivers they differ by up to 41.8 ps (``scan_out[11]``,
slow), as in release 1.3, since no port is short enough for the bound.

In the same session ``release-1.2`` (commit 24cec77) was checked out in a clone of its own and ``make
eco`` run there. Its release 1.1.1 DEF (``bf2e0f72...``) and its ECO DEF (``1fb7a952...``) have the
checksums that run signoff-8 gives. ``release-1.1.1``'s own commit was not checked out.
