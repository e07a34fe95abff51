Early SRAM clocks
=================

The SRAMs' clock pins are taken off the clock net before the tree is built. After the tree each
macro gets its own ``sg13g2_buf_8`` beside its clock pins, fed from a tree net chosen so that the
macro's clock comes about 0.6 ns ahead of the flops' mean arrival at the slow corner. Each tree net
feeds one such buffer.

The first version picked sources by estimated arrival alone and hung seven macros on one net
(``clknet_5_0_0_core_clk``). Their clocks then came 1.5 ns late, and setup failed on the store's
read registers:

.. code-block:: text

   u_store.u_exp3.u_macro clock at 3.95 ns, flops at 2.11 ns
   u_store.expected[96]$_DFF_P_/D    8.92    9.45   -0.53 (VIOLATED)

Each try is now timed, within 1,200 um of the macro's pins. A macro hung later can slow an earlier
one through a shared branch (``u_store.u_exp1`` ended 0.06 ns late that way), so macros off the aim
by over 0.1 ns are tried again after the first round.

=============================== ============== ============== ==============
Figure (func and bist)          One source     Timed, once    Timed, twice
=============================== ============== ============== ==============
macro lead over the flops (ns)  -1.84 to 0.64  -0.06 to 0.83  0.49 to 0.82
setup slack, slow               -0.528 ns      +0.556 ns      +0.590 ns
hold slack, slow / fast (ns)    0.133 / 0.081  0.124 / 0.081  0.161 / 0.068
=============================== ============== ============== ==============

Timing was read on the tree's placement estimates. The core tree had 1,165 buffers, 2.07 to 2.19 ns
of latency and 121 ps of skew, so every register, port registers among them, lay within 0.1 ns of
the mean. The double-width, double-spacing rule went on 698 trunk nets, every net that feeds a
buffer, inverter or clock gate of the three trees. The lead was not checked on extracted wires.
