Global route capacity cuts
==========================

With the usual cuts for IHP (0.65 on Metal2, 0.5 on Metal3, 0.15 above) global routing ended over
the cut capacity at the east mouth of the fail-log channel, and planned 76 trunk nets without room
for their double rule:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_leaf_81_core_clk

The router counted 1,029 gcell edges over the cut capacity by 2,508 tracks, each with free tracks
left. The channel lies between the MX and R0 log macros, and both macros' pins face it. It is a
dead end, so their nets leave it by the east mouth. A 40% density limit over the channel made this
worse (global routing failed: 574 nets had to cross the channel's edge, against 293 tracks), since it
pushed the channel's registers out. It was taken back. Milder cuts were tried from the same tree:

==================== ================ =============== =================
Metal2/Metal3/above  Overflow tracks  Gcell edges     Trunks unplanned
==================== ================ =============== =================
0.65 / 0.5 / 0.15    2,508            1,029           76
0.65 / 0.3 / 0.15    1,077            540             52
0.65 / 0.2 / 0.1     590              293             29
0.5 / 0.1 / 0.05     619              296             0
==================== ================ =============== =================

The last is kept. Its overflow counts against the cut capacity only; every edge has free tracks.
Detailed routing takes 20 to 40 s. The trunk nets keep their rule in the database whatever the
global router plans, and the detailed router routes all of them on it: the routed DEF names the rule
on every trunk net, with no router marker. Later trees left 0 to 17 trunk nets unplanned at these
cuts.
