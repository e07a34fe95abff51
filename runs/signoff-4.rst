Fourth whole sign-off run (release 1.0)
=======================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit c2532be with an empty ``build/``. The
commit differs from that of run signoff-3 only in the supply EM check (run 018), so the flow rebuilt the
same layout (identical final DEF). The flow took 5 minutes, the sign-off command 41 and the project's
own checks 4, on this machine's 15 cores. The figures are in ``runs/signoff.csv``.

::

   PASS  slack        63 of 63 items passed, 255 s
   PASS  clocks       33 of 33 items passed, 470 s
   PASS  ir           2 of 2 items passed, 553 s
   PASS  lvs          11 of 11 items passed, 983 s
   PASS  drc          3 of 3 items passed, 2466 s
   SIGNOFF PASS cowfish_tcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   clock trunk check passed
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   FIGURE stop_latency_cycles 7
   RESET XCHECK PASS
   sign-off and own checks passed

The lock check has nothing to compare in a clone outside the project's usual place. With the pending
list empty, ``signoff run signoff/cowfish_tcu.toml --release`` was then run in the working checkout on
this run's synthesis netlist and layout, and gave the release verdict with the lock compared::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1053 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS cowfish_tcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Margins, from the sign-off's own timing (the same as run signoff-3):

============ ================ ================ ================ ================
Mode         setup, slow      hold, fast       recovery, slow   removal, fast
============ ================ ================ ================ ================
func         +0.073 ns        +0.033 ns        +2.09 ns         +0.19 ns
bist         +0.073 ns        +0.033 ns        +2.09 ns         +0.19 ns
shift        +5.55 ns         +0.033 ns        +14.2 ns         +0.25 ns
============ ================ ================ ================ ================

Power at the peak workload 125.2 mW, static IR drop 0.162% on VDD and 0.175% on VSS (estimates,
typical models). Supply EM at 1.25 x the workload's current:

::

   Metal1               252061 items, worst  0.88: VSS 0.1 mA over 0.44 um at (752.4, 529.2)
   Metal1 cell pins     201569 items, worst  0.48: VSS 0.0 mA over 0.26 um at (488.8, 930.1)
   Metal1 rail current in cell pins  82993 items, worst  0.83: VSS 0.1 mA beside u_log.write_data\[126\]$_DFF_P_ at (752.2, 529.2)
   Metal4 macro pins     16972 items, worst  0.72: VSS 1.4 mA over 2.81 um at (772.0, 269.9)
   Metal5 via pads       73004 items, worst  0.67: VSS 0.6 mA over 1.38 um at (760.4, 274.1)
   TopVia1               17415 items, worst  0.19: VSS 0.09 mA a cut over 23 cuts at (768.4, 274.1)
   supply EM check passed

In this run's check the Metal5 strap segments that share their width with a via pad were counted
under "via pads"; commit 22aea7a restores their former order, and on the same currents the check
reads Metal5 0.67 over 98,798 items with every ratio unchanged.

The block is signed off. Open in the hand-off: the fresh-session timing of the views misses its 5 ps
bound on port paths by up to 10.2 ps (run 020).
