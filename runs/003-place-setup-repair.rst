Setup repair at placement
=========================

With shared ties, the placement missed setup by 1.51 ns in ``func`` and ``bist`` at the slow corner
(scan flops, clock gates, 5% derates and 225 ps of uncertainty). Grouped by endpoint, 18 paths
failed, all in ``u_window``:

.. code-block:: text

   u_window.cycle_count[31]$_DFF_PP0_/D   6.93   8.43   -1.51 (VIOLATED)
   u_window.check_age[11]$_DFF_PP0_/D     6.86   7.87   -1.00 (VIOLATED)

   3   0.029   0.397   0.432   2.784 ^ _21128_/Y (sg13g2_nor2_1)
   2   0.183   1.711   1.399   4.793 v _21137_/Y (sg13g2_nand2_1)

The first is the 32-bit cycle counter, built as a ripple of two-input gates, and the second the
12-bit age subtraction after ``u_framer.beat``. Each had a minimum-size gate driving a long wire.
The congestion was low at placement, so the cause was sizing: the stock flow repairs only design
rules here and leaves timing to the clock tree stage.

A hook after the placement's design repair now runs setup repair; hold waits for the tree.

================================ ============ ===========
Figure (slow corner)             Before       After
================================ ============ ===========
worst setup slack, func and bist -1.507 ns    +1.119 ns
total negative slack             -11.785 ns   0
worst hold slack                 -0.712 ns    -0.720 ns
instances                        31,025       30,733
================================ ============ ===========

The repair was mostly sizing (3,031 cells up, 2,493 down) and took 5 s. The fast corner reads
+1.94 ns. Shift mode was not part of this bar; it fails on the reset inputs, as noted in run 008.
