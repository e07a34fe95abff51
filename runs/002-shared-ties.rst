Shared tie cells and the chain split
====================================

The RTL moved to 48 tags with a shorter header record queue (23,517 cells and 6,779 registers after
synthesis). The flow's tie repair was switched off. A hook now gives each tie cell at most eight
loads: grouped by name before placement, so a register's bits share ties, and by place in 60 um bins
after global placement. The placement's design repair then gives each SRAM pin a tie of its own again
(it treats block inputs as needing sharp, local drive) and adds 1,722 tie cells, so the count settles
at 2,484:

.. code-block:: text

   [INFO FLW-0950] 4553 loads of sg13g2_tiehi share 706 tie cells
   [INFO FLW-0950] 547 loads of sg13g2_tielo share 106 tie cells

About 1,980 of the ties serve SRAM pins (byte masks, delay selects and unused enables), one each; the
3,124 flop resets share about 500.

The scan stitch now cuts 11 core-clock chains and 5 capture-clock chains: 4,588 core flops in
chains of 410 to 418 and 1,900 capture flops in chains of 380. The floorplan check holds each chain to
its planned clock and was seen to fail on the earlier 12 and 4 split (five faults).

========================= ============= ============
Figure                    Run 001       This run
========================= ============= ============
instances after placement 36,033        31,025
tie cells                 5,524         2,477
longest chain             475 (over)    418
worst setup slack (slow)  -1.45 ns      -1.51 ns
========================= ============= ============

Setup was still short, since the placement stage had no timing repair; see run 003.
