Third whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 10e943f with an empty ``build/``:
synthesis, the layout flow with its ECO stage, the whole sign-off command in all three modes at the
slow, typical and fast corners with DRC and the kit's extra rules, then the project's own checks. The
flow took 5 minutes and the sign-off command 41, on this machine's 15 cores. The layout is the same
as snap6 of runs 018 and 019 (identical final DEF). The figures are in ``runs/signoff.csv``.

::

   PASS  slack        63 of 63 items passed, 262 s
   PASS  clocks       33 of 33 items passed, 570 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          11 of 11 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 2463 s
   SIGNOFF PASS cowfish_tcu: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone, which lies outside the project's usual place; it
passes in the working checkout (``signoff lock``).

Margins that the layout keeps, from the sign-off's own timing:

============ ================ ================ ================ ================
Mode         setup, slow      hold, fast       recovery, slow   removal, fast
============ ================ ================ ================ ================
func         +0.073 ns        +0.033 ns        +2.09 ns         +0.19 ns
bist         +0.073 ns        +0.033 ns        +2.09 ns         +0.19 ns
shift        +5.55 ns         +0.033 ns        +14.2 ns         +0.25 ns
============ ================ ================ ================ ================

The worst setup path runs from a tag entry's ``record_pending`` to the fail log's ``write_tag``; the
worst hold path ends at a configuration register's scan input. Power at the peak workload read
125.2 mW (estimate, typical models), static IR drop 0.162% on VDD and 0.175% on VSS.

The project's own checks on the same layout:

============================= ========================================================= =========
Check                         Result                                                    Verdict
============================= ========================================================= =========
clock trunk rule              697 of 697 trunk nets on the double rule                  pass
scan shift, 16 chains         11 core chains of 417 to 418 flops, 5 capture chains      pass
                              of 380, pattern intact through each
memory BIST on the netlist    done, no memory failed                                    pass
supply taps                   five per rail on the centre line, 446.04 um apart         pass
stop-on-fail                  7 cycles from the FIFO output, bound 9                    pass
four-state reset              no control output unknown after each reset                pass
supply EM                     3 items over 35% of the LEF limit at 1.25 x the           fail
                              workload's current, all cell supply pins
============================= ========================================================= =========

::

   Metal1               252061 items, worst  0.88: VSS 0.1 mA over 0.44 um at (752.4, 529.2)
   Metal1 cell pins     201569 items, worst  1.27: VSS 0.1 mA over 0.24 um at (689.3, 491.4)
   Metal4 macro pins     16972 items, worst  0.72: VSS 1.4 mA over 2.81 um at (772.0, 269.9)
   Metal5                98798 items, worst  0.67: VSS 0.6 mA over 1.38 um at (760.4, 274.1)
   TopVia1               17415 items, worst  0.19: VSS 0.09 mA a cut over 23 cuts at (768.4, 274.1)
   SUPPLY EM CHECK FAILED: 3 item(s)

The three items lie in the supply pins of two small repair buffers and a hold cell. Run 018 shows that
their current is the rail's, sent through the pins' nodes by the solver's mesh, and not the cells' own
(1.3 uA for the worst). The EM check was corrected for that after this run; on this run's currents the
corrected check passes (cell pins 0.48, rail current in pins 0.83, rails 0.88). This run, made with the
check as it stood, did not sign the block off, and the whole run was repeated on the corrected commit
(run signoff-4).
