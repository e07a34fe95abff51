First placement
===============

The first placement ran at 64 tags with the stock tie handling. The flow's tie repair gave every
tied pin a cell of its own, and every IHP flop has a reset pin, so each flop without a reset got one:

.. code-block:: text

   [INFO RSZ-0042] Inserted 563 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4961 tie sg13g2_tiehi instances.
   Instance count before 34071, after 36033

Timing was read on the flow constraints (scan enable and BIST select free) at the slow corner with
ideal clocks, after the placement's design repair and before any timing repair.

=========================== ===========
Figure                      Value
=========================== ===========
instances                   36,033
tie cells                   5,524
worst setup slack           -1.45 ns
total negative slack        -18.66 ns
worst hold slack            -0.69 ns (fail-log macro data inputs)
design area                 1,792,416 um2
=========================== ===========

The worst setup path ran from ``u_ingress.position[1]`` to ``u_mbist.fail[3]`` through a
``sg13g2_nand2_1`` with 0.18 pF and a 1.7 ns slew. The 64-tag netlist also had 7,278 scan flops,
which do not fit 16 chains of 450. Runs 002 and 003 follow up.
