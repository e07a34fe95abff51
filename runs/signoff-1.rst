First whole sign-off run
========================

The first whole run of the sign-off command on the first GDS (run 009's layout, RTL of commit 4b7bee1,
configuration of commit 86bf215), in all three modes and at the slow, typical and fast corners. It took
47 minutes on 8 cores, 30 of them in DRC with the kit's extra rules.

::

   PASS  drc          3 of 3 items passed, 2826 s
   PASS  lvs          11 of 11 items passed, 1082 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  mutants      2 of 2 items passed, 1026 s
   FAIL  slack        60 of 63 items passed, 275 s
           fail recovery/shift/slow_1p08V_125C: -2.0391 ns (at least 0), jtag_trst_n to u_tap.jtag_tdo$_DFF_NP0_/RESET_B
   FAIL  crossings    4 of 8 items passed, 143 s
           fail unlisted/func: 1406 crossings with no [[crossing]] entry
   FAIL  bench        13 of 17 items passed, 92 s
   SIGNOFF FAIL cowfish_tcu (not signed off): 24 passed; failed: bench, coverage, gatesim, crossings, slack, record

Setup and hold passed in ``func`` and ``bist`` at every corner: setup +0.290 ns at the slow corner, hold
+0.045 ns at the fast one. Static IR drop was 0.81% against the limit of 1.6%. The power run read 64.9 mW,
averaged over the whole peak run rather than over its steady window, so it is low.

Causes and fixes:

- bench, gatesim, coverage: the four failing runs came from two points where the bench and the RTL
  read the specification differently (the timing of a configuration write, and which count a TIMEOUT
  record carries). The specification now states the RTL's behaviour and the bench follows it. The
  synthesized netlist failed exactly the runs that the RTL failed, so gate-level simulation showed no
  fault of its own.
- crossings: every crossing was listed with its scheme in the configuration. The lane and TAP inputs
  had been listed as asynchronous, which they are not, since the SDC times them against their clocks.
  A run of the crossings check alone then passed, 15 of 15.
- slack in ``shift``: the TAP's reset reaches the falling-edge TDO flop directly when ``test_mode``
  bypasses the reset synchronizers. The shift constraints now hold the TAP reset, which the tester
  holds during scan shift.
- record: ``runs/signoff.csv`` is written by the first run that passes.

The project's supply EM check ran on this run's current files. Every layer but Metal1 passed, the
worst being TopVia1 at 0.66 and Metal5 at 0.58 of the allowed current. Metal1 rails reached 1.92 of it
near the store channels, where the peak workload toggles the read and compare registers in every
cycle. The rails meet the grid only under the TopMetal1 straps, 75 um apart, so a rail carries the
current of up to 37 um of row.

============================ =========================================
Item                         First run
============================ =========================================
setup, slow, func and bist   +0.290 ns
hold, fast                   +0.045 ns
shift recovery, slow         -2.039 ns
static IR drop               0.81%
DRC, LVS                     0, pass
crossings without an entry   1,406
bench runs passing           8 of 12
supply EM, worst Metal1      1.92 of the allowed current
============================ =========================================
