Hold on the lane inputs
=======================

Layout 012 E passed setup but missed hold at the fast corner in every mode:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.059694 ns (at least 0), lane_data[10] to u_deskew.g_lane[1].word_now[2]$_DFF_PP0_/D; 63 of 14674 endpoints miss, by 1.32 ns in all

The lane inputs count from the mean arrival of the capture tree, taken at
``u_deskew.g_lane[9].deskewed[6]`` (0.755 ns), while the failing port register's clock came
at 0.967 ns through two slow trunk stages. The flow repairs hold on the tree's placement
estimates with 0.1 ns in hand, and the extracted wires spread that tree by more.

A hold margin of 0.2 ns for the whole layout (run F) fixed the lanes but inserted 5,083 hold
buffers instead of 688 and raised the routed utilization from 52.5% to 54.1%. The flow's
constraints now take the lanes' minimum input delay 0.2 ns lower instead, so only those 128
paths get the extra margin; the sign-off constraints are unchanged.

=============================== ============= ============= =============
Figure                          E (0.1 ns)    F (0.2 ns)    G (lanes)
=============================== ============= ============= =============
hold buffers (tree and          1,261         5,905         920
global-route repair)
routed utilization              52.75%        54.1%         52.47%
hold slack, fast                -0.060 ns     not run       +0.030 ns
setup slack, slow               met           not run       +0.370 ns
=============================== ============= ============= =============

G's worst hold is now an SRAM input (``u_ingress.edge_mask[40]`` to ``u_store.u_msk1.u_macro/A_DIN[8]``),
and the lanes meet. The sign-off checks on G were slack, sdc, constrained, exceptions, power
and ir, all passed.
