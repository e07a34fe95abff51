Fifth whole sign-off run (release 1.1)
======================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit bb13564 with an empty ``build/``. The
flow rebuilt layout r7 exactly (identical final DEF) in about 12 minutes; the sign-off command and the
project's own checks followed. The clone stood beside the working checkout, so the lock was compared
too. The figures are in ``runs/signoff.csv``. A first try passed ``--record --release`` together, which
the command refuses, so the release verdict was run on its own afterwards.

::

   PASS  slack        63 of 63 items passed, 242 s
   PASS  clocks       33 of 33 items passed, 544 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 2890 s
   SIGNOFF PASS cowfish_tcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock trunk check passed
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   RESET XCHECK PASS
   sign-off and own checks passed

With the figures committed (46c80ec), ``signoff run signoff/cowfish_tcu.toml --release`` was run in the
working checkout on this run's synthesis netlist and layout::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowfish_tcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Margins, from the sign-off's own timing:

============ ================ ================ ================ ================
Mode         setup, slow      hold, fast       recovery, slow   removal, fast
============ ================ ================ ================ ================
func         +0.739 ns        +0.074 ns        +2.06 ns         +0.30 ns
bist         +0.739 ns        +0.074 ns        +2.06 ns         +0.30 ns
shift        +5.44 ns         +0.074 ns        +14.3 ns         +0.076 ns
============ ================ ================ ================ ================

At the typical corner setup is +1.53 ns and hold +0.161 ns in func and bist. Every mode keeps the
plan's 0.15 ns of setup and 0.05 ns of hold at every corner.

Power at the peak workload 124.3 mW, static IR drop 0.19% on VDD and 0.22% on VSS (estimates,
typical models). Supply EM at 1.25 x the workload's current:

::

     Metal1               242068 items, worst  0.63: VDD 0.1 mA over 0.44 um at (1342.1, 782.5)
     Metal1 cell pins     190983 items, worst  0.56: VSS 0.0 mA over 0.23 um at (1138.1, 771.1)
     Metal1 rail current in cell pins  80758 items, worst  0.63: VSS 0.1 mA beside fanout11926 at (1373.2, 778.7)
     Metal1 rails, line model   9392 items, worst  0.71: VSS 109.7 uA from the west over 70.6 um at (1441.2, 778.7)
     Via1                   8490 items, worst  0.13: VSS 0.02 mA a cut over 4 cuts at (1492.8, 778.7)
     Metal2 via pads        7410 items, worst  0.06: VSS 0.0 mA over 0.29 um at (617.5, 204.1)
     Via2                   8490 items, worst  0.13: VSS 0.02 mA a cut over 4 cuts at (1492.8, 778.7)
     Metal3 via pads        7410 items, worst  0.01: VSS 0.0 mA over 0.20 um at (617.5, 204.1)
     Via3                   8490 items, worst  0.13: VSS 0.02 mA a cut over 4 cuts at (1492.8, 778.7)
     Metal4                 1081 items, worst  0.06: VDD 0.1 mA over 1.60 um at (11.1, 1149.1)
     Metal4 macro pins     16972 items, worst  0.71: VSS 1.4 mA over 2.81 um at (772.0, 269.9)
     Metal4 via pads        7410 items, worst  0.00: VSS 0.0 mA over 0.29 um at (617.5, 204.1)
     Via4                  26071 items, worst  0.26: VSS 0.04 mA a cut over 18 cuts at (772.0, 274.1)
     Metal5                99891 items, worst  0.66: VSS 0.6 mA over 1.38 um at (760.4, 274.1)
     Metal5 via pads       22230 items, worst  0.09: VSS 0.0 mA over 0.62 um at (1444.8, 778.7)
     TopVia1               17120 items, worst  0.19: VSS 0.09 mA a cut over 23 cuts at (768.4, 274.1)
     TopMetal1             31306 items, worst  0.07: VSS 7.4 mA over 20.00 um at (773.4, 209.8)
   supply EM check passed

Against signoff-4: setup +0.073 to +0.739 ns, hold +0.033 to +0.074 ns, IR drop on VSS 0.175% to
0.22%, supply EM worst 0.88 to 0.71, overflow at global route 1,122 to 711 tracks.

The core clock reaches its 4,597 flops between 2.041 and 2.620 ns at the slow corner (mean 2.327 ns),
every one within 0.3 ns of the mean, and between 0.877 and 1.126 ns at the fast corner (mean 1.001 ns).
In signoff-4 the slow spread was 2.165 to 3.029 ns.

Hand-off
--------

In the clone, ``make handoff LAYOUT_THREADS=4 SIGNOFF_RUN=build/signoff/cowfish_tcu`` ended with exit 0
and ``make integration-doc ... RUN_NAME=signoff-5`` rewrote the six generated tables of the integration
notes. ``make handoff-timing SIGNOFF_RUN=build/signoff/cowfish_tcu`` gave the sign-off's slack in the
fresh session exactly (72 worst slacks and every endpoint, 0.0 ps off, in three modes at three
corners), and then failed its comparison of the Liberty views with flat timing at one port::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   FAULT: slow drivers input min: the view's slack at jtag_tms differs from flat timing by -9.8 ps, over 5 ps
   FAULT: slow slew input min: the view's slack at jtag_tms differs from flat timing by -8.5 ps, over 5 ps
   FAULT: typ slew input min: the view's slack at jtag_tms differs from flat timing by -5.5 ps, over 5 ps
   LIBERTY VIEW CHECK FAILED: 3 fault(s)

The view lumps a port's internal wire on its pin, and the check bounds ports under 20 fF at 5 ps.
``jtag_tms`` carries 19 to 21 fF on this layout (on signoff-4 it passed), so it falls just inside the
bound's class. The miss stays listed, and the integration notes ask for hold at that port to be timed
flat. The ports with long wires differ by up to 35 ps and are reported without a bound, as before.

Correction (run 028): the miss at ``jtag_tms`` did not come from its wire. The router's timer, which
wrote the views, chose a faster conditional arc through one ``sg13g2_a22oi_1`` on the path to a TAP state
register than the sign-off timing does. Release 1.1.1 writes the views with the sign-off's choice, and
the check passes on the same layout (run signoff-6).
