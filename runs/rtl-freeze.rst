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
release layout 33,381, so the layout adds 11,395 where the plan allowed about 10,000. ``make
cell-classes`` (``checks/cell_classes.py``) sorts every instance of the final DEF by its name and master
against the synthesis netlist. The figures below are from the layout of run signoff-3 (commit 10e943f).
The layout of signoff-2 held 33,514.

============================================ ======== ==========================================
Class                                        Cells    Largest masters
============================================ ======== ==========================================
synthesis netlist, macros left out           21,986
removed: tie cells                           -18      ties are shared again by place
removed: buffers and inverters               -1,008
removed: logic                               -52
added: clock tree buffers                    1,504    buf_4 879, buf_8 547, buf_16 78
added: setup repair                          2,938    inv_1 1,084, inv_4 473, buf_1 394
added: slew, capacitance and fanout repair   2,792    buf_1 1,651, buf_2 612, buf_4 278
added: hold delay                            2,148    buf_1 1,188, dlygate4sd3_1 749
added: port buffers                          522      buf_1 456, dlygate4sd3_1 32, buf_2 16
added: tie cells, shared                     772      tiehi 666, tielo 106
added: tie cells, one per SRAM input         1,714    tiehi 1,273, tielo 441
added: antenna diodes                        83       antennanp 83
as placed                                    33,381   fill and macros left out
============================================ ======== ==========================================

Of the synthesis cells that remain, 6,497 flops are swapped for their scan twins in place. The scan flop
holds its own input multiplexer, so scan adds no cells beyond the 30 buffers at the ``scan_in`` and
``scan_out`` ports, which are counted with the port buffers. The 213 clock gates are the RTL's own and
the tree adds none. Another 603 synthesis cells are resized in place, which changes area but not the
count. The layout also holds 116,608 fill cells and the 11 macros. It has no decap cells, and the kit
needs no tap cells.

The largest class that the plan did not count is the ties on the SRAM inputs. Design repair gives
each constant macro input (byte masks, delay pins, unused enables and the read ports' write data) a tie
cell of its own beside its pin, 1,714 in all. Without them the layout would hold 31,667 cells, 2.2%
over the plan's figure. The rest of the excess is in repair. Setup and electrical repair together add
5,730 cells, mostly single-drive buffers and inverters. Hold delay takes 2,148, above the plan's
estimate of about 1,300: the tree and the routed-stage ECO each keep a hold margin (run 019), and
almost every sequencer input carries one delay cell.

The script fails on any instance whose name and master fit no class, and on a synthesis cell whose
master changed function. On a copy of the DEF with one hold cell renamed ``spare_cell_1`` it gave:

.. code-block:: text

   cannot classify 1 instances:
     spare_cell_1 (sg13g2_dlygate4sd3_1)
   make: *** [checks/checks.mk:52: cell-classes] Error 1

Reopened for release 1.3
------------------------

The RTL freeze was reopened for release 1.3 for exactly two changes:

- Keep-first moved from the ECO into the source. Release 1.3 is a new spin from source, so the
  ``CTRL.keep_first`` change that release 1.2 applied as a patch to a copy is now main's own RTL, model
  and testbench, and its four planted mutants are faults of the main sign-off configuration.
- The header-queue loss logic was removed. No port sequence can put more than two records into the
  four-entry header queue (interface, log and fail stream), so the full check and its lost-record term
  were logic that no input reaches. An assertion in the fail log holds the bound on every testbench run,
  and the peak run reaches it at a BIST start.
