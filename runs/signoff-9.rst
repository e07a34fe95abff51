Ninth whole sign-off run (release 1.3)
======================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit bc90c3e beside the working checkout,
with an empty ``build/``, so the lock was compared too. The flow laid the block out from the RTL, and its
final DEF has the same checksum as the main checkout's run 032-c (``d2876848...``). A first clone of
commit 3ef52c1, made in a cache folder, also passed in 29 groups, but there the lock could not be
compared and was not applicable. The testbench then took its fix for other clock phases (bc90c3e), and
the run was made again beside the checkout. Its figures are in ``runs/signoff.csv`` under
``cowfish_tcu``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  slack        63 of 63 items passed, 170 s
   PASS  rtl          6 of 6 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 346 s
   PASS  clocks       33 of 33 items passed, 394 s
   PASS  power        5 of 5 items passed, 444 s
   PASS  mutants      2 of 2 items passed, 607 s
   PASS  ir           2 of 2 items passed, 640 s
   PASS  lvs          11 of 11 items passed, 952 s
   PASS  drc          3 of 3 items passed, 2253 s
   PASS  faults       4 of 4 items passed, 99 s
   SIGNOFF PASS cowfish_tcu: 30 passed; not applicable: frozen, rebuilt, levels, record
   core_clk: 1292 tree nets, 544 trunk nets, 544 on a double rule (25 of them so short that all is pin access)
   cap_clk: 448 tree nets, 141 trunk nets, 141 on a double rule (0 of them so short that all is pin access)
   jtag_tck: 48 tree nets, 10 trunk nets, 10 on a double rule (0 of them so short that all is pin access)
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   dead cell check passed: every checked cell drives a load
   spare groups: 92 whole of 92 listed
   worst reach: 193.9 um, from input1150 at (12.48, 1721.79) to group g50 (limit 200 um)
   spare flops by clock port: core_clk 138, cap_clk 44, jtag_tck 2
   whole groups in channels: store channel 0 3, store channel 1 3, store channel 2 3, store channel 3 3, fail-log channel 3
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   RESET XCHECK PASS
   sign-off and own checks passed

Against release 1.2
-------------------

============================================ ================ ================
Figure                                       signoff-8        signoff-9
============================================ ================ ================
setup slack, func and bist, slow (ns)        +0.766           +0.970
setup slack, shift, slow (ns)                +5.441           +5.537
hold slack, every mode, fast (ns)            +0.074           +0.090
power at the peak workload (mW)              124.37           127.42
IR drop, VDD and VSS (%)                     0.19, 0.22       0.21, 0.23
supply EM, worst ratio                       0.71             0.73
clock trunk nets on the double rule          641 of 641       695 of 695
stop-on-fail (core cycles)                   7                7
logic cells placed                           33,157           33,523
spare cells placed                           0                1,564
utilization (%)                              52.2             53.2
synthesis cells                              22,041           22,005
scan chains, core and capture (flops)        417 to 419,      426 to 431,
                                             380              388 to 389
lines and branches covered (%)               100, 100         100, 100
mutants caught, all and control              30/30, 19/20     30/30, 19/20
============================================ ================ ================

IR drop, power and EM rest on the typical Liberty and the SRAMs' typical tables, so they are estimates.
Power, IR drop and EM are worse than in 1.2, all far inside their limits. Power rose by 3.05 mW. Clock
power went from 11.23 to 13.08 mW and sequential power from 29.99 to 31.04 mW, since the 184 spare flops
are clock sinks and the tree grew to serve them, and the ECO's setup repair at 0.75 ns changed 1,096
cells (run 032). The worst drop, at ``clkbuf_4_5__f_cap_clk`` on the east side, and the worst EM ratio,
a Metal4 pin of a log macro at (772.0, 269.9), the same pin as in 1.2, follow that current.

The spare groups: 92 groups and 1,564 cells, 4.7% of the 33,523 logic cells placed (``make
cell-classes``). ``make check-spares`` counts its share against the 31,010 cells that are neither ties
nor diodes, 5.04%. The core chains grew from about 418 to 431 flops with 138 spare flops, below their
450. The TCK group, ``g16`` beside the TAP, has plain flops off the chains. The mutant survivor is that
of earlier releases, in ``mbist`` (``op_read`` is never reset).

The sequencer inputs still carry one hold delay cell each (``make port-inputs`` on the first clone's run
of the same layout: 281 delay cells on 281 inputs, setup slack +0.971 to +1.335 ns at slow), and they are
now the worst setup paths.

Release bars and hand-off
-------------------------

In the same clone, ``signoff run signoff/cowfish_tcu.toml --release --out build/signoff/release -j 8``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1364 s
   PASS  faults       4 of 4 items passed, 112 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cowfish_tcu: 31 passed; not applicable: frozen, rebuilt, levels

``make handoff`` ended with exit 0 (lef abstract check passed, sdc standalone check passed), and wrote
the spare list beside the views. ``make handoff-timing SIGNOFF_RUN=build/signoff/cowfish_tcu`` ended with
exit 0::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   liberty view check passed: every port within 5 ps with one input transition, and every short port with the drivers

Every one of the 72 worst slacks was 0.0 ps off, and with one transition the views came within 2.7 ps
of flat timing (``scan_out[0]``, typical). That second line passed with no port short, so the
drivers' bound held for none. The ``core_clk`` pin carries 38.5 fF in the slow view (a buf_16 root 115 um
from the pin, against a buf_4 80 um away in 1.2), ``jtag_tck`` 20.4 fF and ``cap_clk`` 118.5 fF, all over
the 20 fF of a short port. The long ports differ by up to 41.8 ps with the drivers (``scan_out[11]``,
slow). The check now prints each empty class and counts the short ports; run on the same views, it
reports 0 short ports. ``make integration-doc`` in the main checkout, on this run, rewrote the six
generated tables of the integration notes, and ``make check-spares SPARE_TABLE=doc/spare_groups.rst`` on
the same final DEF wrote the group table.

Not checked here: the first metal-only ECO on this release, and the testbench at core periods other than
the nominal one (the keep-first BIST phase fails at some of them, for lack of a third waiting record).
