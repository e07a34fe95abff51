Fail-log channel mouth
======================

Both log macros next to the 80 um channel face it with all their pins, and the channel ends
at the west edge of the die, so their nets leave by its east mouth. Run 006 counted 574 nets
against 293 tracks there, but that was on a trial with a 40% density limit over the channel,
which pushed the channel's registers out and was taken back.

We measured the kept flow on its routed layouts, counting wires that cross the mouth
(x = 794.6 um, between the two macros) and nets that leave by the strip west of the stack:

==================================== ============ ============ ============ ============
Figure                               Run 009      Run 012 A    Run 012 C    Run 012 G
==================================== ============ ============ ============ ============
nets across the east mouth           305          307          276          279
on Metal3 / Metal5                   158 / 142    167 / 131    150 / 128    153 / 123
nets leaving north by the west strip 28           30           28           28
overflowing gcells in the channel    n/a          147 of 244   4 of 447     6 of 243
router markers                       0            0            0            0
==================================== ============ ============ ============ ============

The mouth has about 190 Metal3 tracks and 160 free Metal5 tracks, so it runs at about 80% in
detailed routing and the router finishes it clean. Global routing counts its overflow against
the cut capacity (0.1 on Metal3, 0.05 above), and the channel held most of the die's
overflowing gcells until run 012 C. From there on, with the current RTL and the continuous
supply mesh, the tightest places are the west mouths of the store channels (145 of 243
gcells in G), which also route clean.

No change was made to the channel. Its width is the plan's 80 um already, a density limit
made it worse, and removing the Metal5 mesh from it would free about 30 tracks at the cost of
the uniform mesh that the EM result of run 012 depends on. The die-edge blockages of run 013
leave the strips beside the log stack open, since the channel's nets use them.
