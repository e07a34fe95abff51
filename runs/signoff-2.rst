Second whole sign-off run
=========================

The whole run of the sign-off command on layout G (runs 010 to 015): RTL and flow of commit 991d4f0,
all three modes, slow, typical and fast corners, DRC with the kit's extra rules. The bench, its
assertions and the RTL's assertions changed during the run (commit 90928a6), with no change to any
synthesized logic. The run took 45 minutes on 10 cores and wrote ``runs/signoff.csv``.

::

   PASS  slack        63 of 63 items passed, 284 s
   PASS  crossings    15 of 15 items passed, 200 s
   PASS  gatesim      24 of 24 items passed, 568 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  lvs          11 of 11 items passed, 1071 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS cowfish_tcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power run now takes the peak workload's steady window (5,206 to 30,707 ns) and adds the macro
accesses that the bus leaves out. It read 123.6 mW, 75.2 mW of it in the macros, against 64.9 mW in
the first run, which averaged the whole run.

The project's own checks on the same layout:

============================= ========================================================= =========
Check                         Result                                                    Verdict
============================= ========================================================= =========
scan shift, 16 chains         11 core chains of 410 to 418 flops, 5 capture chains      pass
                              of 380, pattern intact through each
memory BIST on the netlist    done, no memory failed, 22.2 us after the run bit         pass
supply taps                   five per rail on the centre line, 446.04 um apart         pass
stop-on-fail                  7 cycles from the FIFO output, bound 9                    pass
four-state reset              no control output unknown after each reset                pass
clock trunk rule              937 of 938 trunk nets; one has 12.0 um of default-width   fail
                              wire on Metal5 beside a macro pin
supply EM                     74 items over 35% of the LEF limit at 1.25 x the          fail
                              workload's current
============================= ========================================================= =========

The EM check's worst items by layer:

::

   Metal1               252391 items, worst  1.08: VSS 0.2 mA over 0.44 um at (741.1, 718.2)
   Metal1 cell pins     199751 items, worst  1.59: VSS 0.1 mA over 0.26 um at (752.8, 2041.4)
   Metal4 macro pins      5608 items, worst  1.01: VSS 2.0 mA over 2.81 um at (760.8, 269.9)
   Metal5                30040 items, worst  1.47: VDD 1.4 mA over 1.38 um at (741.6, 232.5)
   TopVia1               11527 items, worst  0.50: VDD 0.25 mA a cut over 17 cuts at (733.4, 232.5)

The grid was sized in run 012 on 74.9 mW. The windowed peak power is 65% higher, and the worst items
now sit along the centre line, where the taps feed the Metal5 mesh and the rails beneath it. Static IR
drop stays far inside its limit (0.30% against 1.6%), so the grid can trade drop for spreading there.
The design is therefore not signed off: the sign-off command passes, and the supply EM and clock trunk
checks do not.
