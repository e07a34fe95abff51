RTL freeze
==========

The RTL is frozen at commit 90928a6. The commit after the layout of run signoff-2 (991d4f0) changed
only assertions and the bench, so that layout is the frozen RTL's. Later RTL changes need a reason from
a report, a review or a failing test.

======================== ==================================================
Item                     Value (run signoff-2)
======================== ==================================================
TAGS                     48
cells as placed          33,514
cell area                690,000 um2
macro area               1,049,675 um2 (8 two-port and 3 single-port SRAMs)
utilization              52.5% of the core
core                     1,486.56 x 2,230.20 um
die                      1,506.72 x 2,260.44 um (3:2, long sides west and east)
die area                 3,405,850 um2
======================== ==================================================

The supply taps are five per rail on the north-south centre line, as the integration notes give them.
The pin order is in ``runs/pin_order.csv``, written by ``checks/pin_order.py`` from the final DEF: 283
sequencer pins on the west edge, 130 lane, capture clock and reset pins on the east edge, and 113 pins
on the south edge.

Cell count by class
-------------------

The plan allowed about 21,000 cells of logic and about 31,000 as placed. Synthesis gives 21,986 and the
layout 33,514, so the layout adds 11,528 where the plan allowed about 10,000. ``make cell-classes``
(``checks/cell_classes.py``) sorts every instance of the final DEF by its name and master against the
synthesis netlist. The figures below are from the layout of the current flow on commit 9ec45b1
(``6_final.def`` and the synthesis netlist of that run), which is not the final layout. They will be
taken again from the final one.

============================================ ======== ==========================================
Class                                        Cells    Largest masters
============================================ ======== ==========================================
synthesis netlist, macros left out           21,986
removed: tie cells                           -18      ties are shared again by place
removed: buffers and inverters               -1,050   buf_2 638, inv_1 165, buf_1 150
removed: logic                               -89      o21ai_1 14, nor2_1 13, nor2b_1 9
added: clock tree buffers                    1,907    inv_4 469, buf_4 336, inv_2 335
added: setup repair                          3,484    inv_1 1,379, inv_2 536, inv_4 527
added: slew, capacitance and fanout repair   3,229    buf_1 1,976, buf_2 651, buf_4 288
added: hold delay                            980      buf_1 367, dlygate4sd3_1 330
added: port buffers                          520      buf_1 476, buf_2 22, dlygate4sd2_1 11
added: tie cells, shared                     765      tiehi 659, tielo 106
added: tie cells, one per SRAM input         1,717    tiehi 1,276, tielo 441
added: antenna diodes                        83       antennanp 83
as placed                                    33,514   fill and macros left out
============================================ ======== ==========================================

Of the synthesis cells that remain, 6,497 flops are swapped for their scan twins in place. The scan flop
holds its own input multiplexer, so scan adds no cells beyond the 30 buffers at the ``scan_in`` and
``scan_out`` ports, which are counted with the port buffers. The 213 clock gates are the RTL's own and
the tree adds none. Another 473 synthesis cells are resized in place, which changes area but not the
count. The layout also holds 117,421 fill cells and the 11 macros. It has no decap cells, and the kit
needs no tap cells.

The largest class that the plan did not count is the ties on the SRAM inputs. Design repair gives
each constant macro input (byte masks, delay pins, unused enables and the read ports' write data) a tie
cell of its own beside its pin, 1,717 in all. Without them the layout would hold 31,797 cells, 2.6%
over the plan's figure. The rest of the excess is in repair. Setup and electrical repair together add
6,713 cells, mostly single-drive buffers and inverters. The hold repair stays below the plan's
estimate of about 1,300 delay cells, at 980.

The script fails on any instance whose name and master fit no class, and on a synthesis cell whose
master changed function. On a copy of the DEF with one hold cell renamed ``spare_cell_1`` it gave:

.. code-block:: text

   cannot classify 1 instances:
     spare_cell_1 (sg13g2_dlygate4sd3_1)
   make: *** [checks/checks.mk:52: cell-classes] Error 1
