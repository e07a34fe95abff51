Cowfish-TCU integration notes
=============================

Cowfish-TCU is handed to the chip top as one flat hard block, ``cowfish_tcu``, with its GDS, LEF
abstract, timing views, netlist, parasitics and constraints. These notes give what the chip top needs to
place, supply, clock and time it.

Views
-----

``make handoff`` builds the views under ``build/handoff/`` from the final database.

=================== ================================== ==============================================
View                File                               Use
=================== ================================== ==============================================
layout              cowfish_tcu.gds                    GDS merge at the top
abstract            cowfish_tcu.lef                    placement and routing at the top
timing              cowfish_tcu_CORNER.lib             slow, typical and fast corners
netlist             cowfish_tcu.v                      top-level simulation and equivalence
parasitics          cowfish_tcu_CORNER.spef            flat timing of the top
constraints         func.sdc, shift.sdc, bist.sdc      the block's modes
=================== ================================== ==============================================

Supply
------

The block's supply pins are five TopMetal1 taps for each rail on the north-south centre line, each
15 um wide and 68 um long. Positions are tap centres from the die's south-west corner, as
``make check-taps`` printed them for the layout of run signoff-2 (die 1,506.72 x 2,260.44 um).

====== ============ =============================================================
Rail   x (um)       y (um)
====== ============ =============================================================
VDD    743.960      238.140, 684.180, 1,130.220, 1,576.260, 2,022.300
VSS    758.360      238.140, 684.180, 1,130.220, 1,576.260, 2,022.300
====== ============ ============================================================= TopMetal2
is free for the chip's grid, which must join each tap from above. The block's static drop was signed off
against its own limit of 1.6% at the peak workload's power. The chip's drop from its pads to these taps
comes on top of that.

Clocks and resets
-----------------

``core_clk`` enters at the middle of the south edge. ``cap_clk`` enters on the east edge with the lanes,
and ``jtag_tck`` on the south edge. The three clocks are asynchronous to each other. Each reset is
asserted asynchronously and released inside the block through its own synchronizer, so the top needs no
reset timing beyond the block's maximum delay of 7.5 ns from each reset pin.

Pins
----

================== ======== ===========================================================================
Interface          Edge     Order
================== ======== ===========================================================================
sequencer          west     ``seq_data`` and ``seq_mask`` slice k opposite store slice k, slice 0 lowest
lanes              east     lanes 4k to 4k+3 opposite store slice k
fail stream, TAP   south    east of the fail-log stack
core clock, reset  south    middle of the edge
================== ======== ===========================================================================
