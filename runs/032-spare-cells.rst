Release 1.3 layout: spare groups, dead cells and the routed-stage setup margin
==============================================================================

Release 1.3 is laid out from the RTL, with keep-first in the source and the header queue's loss logic
removed. The flow gains spare cell groups for metal-only ECOs (``flow/spare_sites.tcl``,
``flow/spares.tcl``) and a sweep of cells that drive nothing (``flow/dead_cells.tcl``). Runs 032-a to
032-c share the synthesis, floorplan, placement, tree and global route, and differ only in the setup
margin of the routed-stage ECO.

Spare groups
------------

The covering of the rows after ``cut_rows`` took 92 group sites, 15 of them in the channels, in about
11 s. Global placement ran around the sites' hard blockages, and the groups went in after the tie
sharing::

   [INFO FLW-0993] 92 spare sites (15 in channels) for a reach of 200.0 um
   [INFO FLW-0998] 92 spare groups, flops by clock: core_clk 138 jtag_tck 2 cap_clk 44
   [INFO FLW-0943] scan chain 0 (core_clk): 431 flops
   [INFO FLW-0943] scan chain 11 (cap_clk): 389 flops
   [INFO FLW-0999] 1564 spare cells held

``make check-spares`` on the routed DEF passes with a worst reach of 193.9 um, at a sequencer input
buffer on the west edge (``input1150`` at 12.48, 1721.79 um), whose column holds no sites. The worst
reach is the same in all three runs, since the groups and the placement are.

Congestion was read at global route before detailed routing. The router ended with 828 overflowed edges
(448 on Metal2), 1.5% of the die above 100%, and its tightest area at the west edge beside the sequencer
column (133%). Of the 331 congested tiles, 12 touch a group and 38 lie within 10 um of one, where the
groups with that margin cover 4.4% of the core. 29 of the 38 are around ``spare_g02`` at (644.16,
177.66 um), in the fail log's output registers south of the store column, which the record words and
``log_rd_q`` crowd. Detailed routing and the ECO ended with no violation.

Dead cells
----------

The sweep ran after placement repair, after the tree's repair and in the routed-stage ECO, and removed
no cell in any of the three. The tree builder's leftover buffer of release 1.1.1 did not recur.

Both own checks were seen to fail on a bad input:

- ``checks/dead_cells.py`` on release 1.1.1's routed DEF with an empty spare list::

     DEAD: clkbuf_9_17__f_core_clk sg13g2_buf_8 at (40.320, 1572.480) N
     DEAD CELL CHECK FAILED: 1 cell(s) drive no load, 0 listed spare(s) missing

  It passes on release 1.2's DEF, where the ECO swept that buffer.
- ``checks/spare_groups.py`` on run 032-a's routed DEF with group ``g50`` removed from the layout and
  the list::

     worst reach: 312.5 um, from input1272 at (11.04, 1597.05) to group g74 (limit 200 um)
     FAULT: the spare list has no group g50
     FAULT: worst reach 312.5 um, more than 200: input1272 at (11.04, 1597.05), nearest whole group g74

Setup margin of the routed-stage ECO
------------------------------------

Run 032-a kept release 1.1.1's ECO margin of 0.2 ns and signed off at +0.406 ns (slack and electrical
pass, with size, structure, equiv, crossings, clocks and placement). Three paths were under 0.5 ns, two
from the tag window's timeout record into the log's write register and one from the window's
``packet_tag``::

   0.405843  u_log.write_data[1]$_DFF_P_/D     u_window.g_entry[0].u_entry.record_pending$_DFFE_PP0P_/Q
   0.453793  u_window.timeout_event$_DFF_PP0_/D u_window.packet_tag[0]$_DFFE_PP0P_/Q
   0.498723  u_store.u_exp3.u_macro/B_ADDR[2]  u_window.packet_tag[0]$_DFFE_PP0P_/Q

The repair leaves every path above its margin as it is, so these stood as placed. In 1.1.1 the same
paths came out above 0.7 ns from a different placement. The margin was raised to 0.6 ns (032-b, 9 more
cells changed, +0.614 ns) and then to 0.75 ns, the margin of release 1.2's ECO (032-c). At 0.75 ns the
repair changed 459 more cells than at 0.6 ns, and the worst paths are now the sequencer inputs, each
with its hold delay cell, at +0.970 ns. Run 032-c is the layout of release 1.3.

========== ========== ========== ========== ============= =======================
Run        Margin     Setup (ns) Hold (ns)  ECO changes   Worst endpoint
========== ========== ========== ========== ============= =======================
032-a      0.2 ns     +0.406     +0.087     637 cells     ``u_log.write_data[1]``
032-b      0.6 ns     +0.614     +0.083     646 cells     ``u_log.write_data[1]``
032-c      0.75 ns    +0.970     +0.090     1,096 cells   ``u_ingress.edge_side[13]``
========== ========== ========== ========== ============= =======================

Setup and hold are the sign-off command's, at the slow and fast corners. ECO changes count the cells
that the routed-stage ECO added or resized.
