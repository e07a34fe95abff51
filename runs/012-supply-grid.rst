Supply grid for EM
==================

An early estimate at 110 mW had put some Metal1 rails at about twice the allowed current, and
TopVia1 and Metal5 at the VDD tap just over. The grid was first counted as built (run 009
layout):

- TopVia1 under each 20 um tap: 0 to 16 cuts, and 16 to 52 within 25 um of it, against the
  48 planned. The VDD tap at y = 2022 um had no crossing under it at all.
- Via4 at each macro: 8,280 to 12,240 cuts a net, far above the 60 planned.
- Metal1 rails to the Metal5 mesh: no via. The mesh runs east-west beside the rails and never
  crosses one, so the rails reach the grid only through the stacks under the TopMetal1
  straps, one VDD/VSS pair every 150 um.
- The macro grids' Metal5 straps ended at each macro's edge. Beside the store column the whole
  east-west spread of the supply then went through the four channels, whose Metal1 rails and
  few mesh straps carried it. The worst rails sat at the channel mouths.

The sign-off ir run on that layout (64.9 mW) confirmed it with the EM check:

.. code-block:: text

   Metal1               253150 items, worst  1.92: VSS 0.3 mA over 0.44 um at (1074.2, 1307.9)
   Metal1 cell pins     197434 items, worst  2.86: VSS 0.3 mA over 0.26 um at (1117.3, 1330.3)
   SUPPLY EM CHECK FAILED: 464 item(s)

The changes, in the order tried:

- A: TopMetal1 straps 10 um wide every 75 um instead of 4.4 um every 150 um. The stacks down
  to the rails keep 11 columns, so each strap blocks the same vertical tracks as before.
- B: no separate Metal5 grid over the macros. The core mesh runs on across them and joins
  their Metal4 supply stripes at every crossing, so it is continuous over the whole core.
- C: supply taps three mesh pitches (68 um) long, so that each feeds three crossings of its
  net wherever it falls; first layout of the current RTL.
- E: straps 15 um wide every 150 um, for 17 TopVia1 cuts a crossing.
- G (final): straps 15 um wide every 75 um.

A and B were judged with an estimate (analyze_power_grid, 72 mW over the SRAMs and 38 mW over
the cells by area, typical view), which reads about 2.7 times the sign-off currents on the
same layout. C, E and G have sign-off power and ir runs (75.4 mW).

===================== ======== ======== ======== ========= ========= =========
Worst ratio           Run 009  A (est.) B (est.) C         E         G
===================== ======== ======== ======== ========= ========= =========
Metal1 rails          1.92     4.64     2.21     0.84      1.07      0.70
Metal1 cell pins      2.86     5.46     3.36     1.28      1.30      1.00
Metal4 macro pins     0.54     1.76     2.00     0.62      0.57      0.57
Via4                  0.21     0.62     0.91     0.27      0.32      0.31
Metal5                0.58     2.22     3.30     0.97      0.88      0.84
TopVia1               0.66     0.91     1.49     0.44      0.30      0.29
TopMetal1             0.34     0.60     0.48     0.14      0.10      0.10
items over            464      n/a      n/a      13        30        1
IR drop, VDD          0.81%    0.97%    0.75%    0.22%     0.55%     0.19%
===================== ======== ======== ======== ========= ========= =========

The estimate of run 009's layout read 4.82 on Metal1 and 2.30 on TopVia1; A and B are to be
compared with those. The continuous mesh did most for the rails, the strap pitch the rest:
at 150 um (E) the rails came back over the limit. In G every tap has 51 to 150 TopVia1 cuts
under it and every macro 4,968 to 7,344 Via4 cuts a net.

The Metal5 mesh covers 12% of the area over the macros instead of 25%, which leaves more
Metal5 to signals crossing the store column. Global routing lost about 8% of its Metal2 and
Metal4 capacity to the denser stacks; detailed routing stayed clean in every run. On G the
sign-off placement, grid, macros, routing and antenna checks passed (every macro supply pin
reaches the grid), and LVS passed in a whole sign-off run that was stopped before DRC ended.

Still open: the check fails on one item in G, a cell's own Metal1 supply pin (0.26 um wide)
beside the centre straps near the northern tap, at 1.00 of the allowed current. Every grid
wire and via of G is under its limit, the rails at 0.70.

.. code-block:: text

   FAULT: VSS Metal1 cell pins: 1.00 of the allowed current (VSS 0.1 mA over 0.26 um at (752.8, 2041.4))
   SUPPLY EM CHECK FAILED: 1 item(s)
