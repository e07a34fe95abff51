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
