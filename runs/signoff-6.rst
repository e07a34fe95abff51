Sixth whole sign-off run (release 1.1.1)
========================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 78d3b04 with an empty ``build/``. That
commit changes only how the hand-off's timing views are written (run 028), so the flow rebuilt the
layout of release 1.1: the final DEF has the same checksum as that of run signoff-5. The clone stood
beside the working checkout, so the lock was compared too. ``runs/signoff.csv`` came out unchanged.

::

   PASS  slack        63 of 63 items passed, 278 s
   PASS  clocks       33 of 33 items passed, 513 s
   PASS  ir           2 of 2 items passed, 679 s
   PASS  lvs          11 of 11 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 2663 s
   SIGNOFF PASS cowfish_tcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock trunk check passed
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   RESET XCHECK PASS
   sign-off and own checks passed

In the same clone, after the hand-off below, ``signoff run signoff/cowfish_tcu.toml --release --out
build/signoff/release -j 8``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowfish_tcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure of the sign-off equals that of signoff-5: setup +0.739 ns and hold +0.074 ns over all
modes and corners, 124.3 mW, IR drop 0.19% on VDD and 0.22% on VSS (estimates), 33,032 cells placed.

Hand-off
--------

In the clone, ``make handoff`` ended with exit 0, and ``make integration-doc
SIGNOFF_RUN=build/signoff/cowfish_tcu RUN_NAME=signoff-6`` rewrote the generated tables of the
integration notes; only their run name changed. ``make handoff-timing
SIGNOFF_RUN=build/signoff/cowfish_tcu`` ended with exit 0::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   liberty view check passed: every port within 5 ps with one input transition, and every short port with the drivers

Largest difference of the views from flat timing in each bounded class (ps, view less flat):

======================================= ======= ======= =======
Class                                   slow    typ     fast
======================================= ======= ======= =======
drivers, short ports, input setup       +1.9    +1.5    +1.1
drivers, short ports, input hold        -1.9    -1.5    -0.9
drivers, short ports, output setup      -3.8    -2.5    -1.9
drivers, short ports, output hold       -1.9    +1.7    +1.4
one transition, all ports, input        -1.3    +1.1    +0.8
one transition, all ports, output       -4.8    -1.9    -1.4
======================================= ======= ======= =======

With signoff-5's views the slow corner's input hold at ``jtag_tms`` was 9.8 ps off. The ports of the
long class, which the check reports without a bound, are as in signoff-5: up to 37 ps, at
``scan_out[12]`` at the slow corner.
