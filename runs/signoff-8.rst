Eighth whole sign-off run (release 1.2)
=======================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 24cec77 with an empty ``build/``. The
flow rebuilt release 1.1.1's routed database: its final DEF has the same checksum as the main
checkout's rebuild of it (``bf2e0f72...``). signoff-6 did not write its checksum down, so the two
could not be compared directly, but the RTL, constraints and every script of the stages are those of
commit 78d3b04 (``git diff`` shows only the picture script, the tool table and our own checks). The keep-first ECO then ran on it (run 031), and its final DEF equals
that of the ECO's last dry run (``1fb7a952...``). The sign-off command ran with the ECO's configuration,
``signoff/cowfish_tcu-eco.toml``, beside the working checkout, so the lock was compared too. The figures
are in ``runs/signoff.csv`` under ``cowfish_tcu-eco``.

::

   PASS  equiv        6 of 6 items passed, 136 s
   PASS  frozen       9 of 9 items passed, 294 s
           note: clock_tree: frozen.except allows 1 changes
           note: placement: frozen.except allows 133 changes
   PASS  gatesim      24 of 24 items passed, 302 s
   PASS  rtl          6 of 6 items passed, 306 s
   PASS  clocks       33 of 33 items passed, 386 s
   PASS  ir           2 of 2 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 602 s
   PASS  lvs          11 of 11 items passed, 915 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 80 s
   SIGNOFF PASS cowfish_tcu-eco: 31 passed; not applicable: rebuilt, levels, record
   clock trunk check passed
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   RESET XCHECK PASS
   sign-off and own checks passed

Against release 1.1.1
---------------------

============================================ ================ ================
Figure                                       signoff-6        signoff-8
============================================ ================ ================
setup slack, func and bist, slow (ns)        +0.739           +0.766
setup slack, shift, slow (ns)                +5.44            +5.441
hold slack, every mode, fast (ns)            +0.074           +0.074
power at the peak workload (mW)              124.3            124.37
IR drop, VDD and VSS (%)                     0.19, 0.22       0.19, 0.22
supply EM, worst ratio                       0.71             0.71
cells placed                                 33,032           33,157
synthesis cells                              21,986           22,041
lines and branches covered (%)               100, 100         100, 100
mutants caught, all and control              30/30, 19/20     30/30, 19/20
============================================ ================ ================

IR drop, power and EM rest on the typical Liberty and the SRAMs' typical tables, so they are estimates.
The worst EM ratios stand where they stood: the Metal1 rail line model at (1441.2, 778.7) and a Metal4
pin of a store macro at (772.0, 269.9), 0.71 each, both away from the patch.

The ECO's goals: 258 cells added (at most 600), 133 removed (750), 0 resized, 0 moved, 1,000 nets
rerouted (1,000). The keep-first phases run inside ``+test=peak``, which passes on the synthesized and
the final netlist from three random starts and from all ones (gatesim), and the four planted mutants of
the keep-first lines each fail it (faults). The bench's drain figure is one record every 3 core cycles
(``bench_keep_first_drain_cycles``). The mutant survivor is the one of release 1.1.1, in ``mbist``
(``op_read`` is never reset).

The scan chain on ``scan_in[4]`` is 419 flops long, one more than in 1.1.1, with the new register between
``u_compare.tag_stage2[1]`` and ``u_ingress.position[0]``; the scan shift simulation checked 128 bits
through it.

Release bars and hand-off
-------------------------

In the same clone, ``signoff run signoff/cowfish_tcu-eco.toml --release --out build/signoff/release -j
8``::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  faults       4 of 4 items passed, 108 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cowfish_tcu-eco: 32 passed; not applicable: rebuilt, levels

``make handoff`` ended with exit 0 (lef abstract check passed, sdc standalone check passed), and its pin
order equals ``runs/pin_order.csv``. ``make handoff-timing SIGNOFF_RUN=build/signoff/cowfish_tcu-eco``
ended with exit 0::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   liberty view check passed: every port within 5 ps with one input transition, and every short port with the drivers

Every one of the 72 worst slacks was 0.0 ps off. The views' largest differences from flat timing were
3.9 ps with the drivers and 4.9 ps with one transition, both at ``scan_out[3]``, output setup at the slow
corner. The ports of the long class, reported without a bound, differ by up to 37.0 ps
(``scan_out[12]``, slow), as on release 1.1.1. ``make integration-doc`` in the main checkout, on this
run, rewrote the six generated tables of the integration notes.
