Cell pins on the Metal1 rails
=============================

In run signoff-4 the two worst Metal1 items of the supply EM check lie at one point of the VSS rail
at y = 529.2 um, where the flop ``u_log.write_data\[126\]$_DFF_P_`` (sg13g2_sdfrbpq_1, placed at
(736.32, 525.42) FS) meets the rail from below and ``u_log.log_count\[1\]$_DFFE_PP0P_`` (placed at
(751.68, 529.2) N) from above. We looked at the metal there to see whether the two items are one
current or two, and whether the rule for cell pins of run 018 judges them right.

``make check-em`` on the sign-off run's currents and final DEF, with the check of commit 5b5a112,
gives the figures of the run again::

   Metal1               252061 items, worst  0.88: VSS 0.1 mA over 0.44 um at (752.4, 529.2)
   Metal1 cell pins     201569 items, worst  0.48: VSS 0.0 mA over 0.26 um at (488.8, 930.1)
   Metal1 rail current in cell pins  82993 items, worst  0.83: VSS 0.1 mA beside u_log.write_data\[126\]$_DFF_P_ at (752.2, 529.2)

Shapes at the point
-------------------

The rail comes from the special wiring of the DEF, the pins from the cell LEF at the cells' placed
origin and orientation. The VSS shapes of Metal1 that cover the point (the abutment rectangles of
``u_log.write_data\[123\]$_DFF_P_`` and of two fillers also lie on the band):

================================== ================== ================== ======================
Shape                              x (um)             y (um)             Note
================================== ================== ================== ======================
rail, special wiring               9.86 to 1496.86    528.98 to 529.42   0.44 um followpin
write_data[126], abutment rect     736.32 to 753.12   528.98 to 529.42   the rail band exactly
write_data[126], finger            750.68 to 750.94   528.315 to 529.42
write_data[126], finger            752.09 to 752.35   528.39 to 529.42   segment A
log_count[1], abutment rect        751.68 to 768.48   528.98 to 529.42   the rail band exactly
log_count[1], finger               752.535 to 752.77  528.98 to 530.41
================================== ================== ================== ======================

The solver's nodes on this line sit mostly at the fingers' edges, and its rows on one line never
overlap. The latter holds for every horizontal Metal1 row of both nets. Rows around the point, with the
current at 1.25 times the workload:

=================== ========= ================= ======== ================================
Row (x, um)         I (uA)    Check's shape     Width    Check's ratio
=================== ========= ================= ======== ================================
750.94 to 752.09    0.4       rail              0.44     0.00
752.09 to 752.35    135.8     finger, A         1.03     0.02 own (8.2 uA), 0.83 the rest
752.35 to 752.535   135.8     rail, B           0.44     0.88
752.535 to 752.77   0.2       finger            1.43     0.00
=================== ========= ================= ======== ================================

A and B share the node at 752.35 and carry the same current, so they are one current in series
along the line, not two side by side. The abutment rectangles of both cells coincide with the
rail's 0.44 um band, so rail and pins are one Metal1 shape. At A the finger contains the band, and
the merged shape is 1.03 um across (528.39 to 529.42). At B it is the band alone.

Judged at the merged width, the whole 135.8 uA gives 0.38 at A. B carries the same current over
0.44 um and gives 0.88, so the point's worst figure is B's, which the check already reports. No
current is counted twice and none is judged apart from another in the same shape, so the rule for
cell pins stays as it was.

The rule in terms of the metal
------------------------------

- Along a row of cells there is one Metal1 path, the rail band. Each cell's abutment rectangle is
  that band, and its fingers are stubs that hang off it into the cell.
- A finger's metal outside the band carries only its own cell's current, because nothing else
  connects to it.
- Any current that runs along the line crosses the band, which is nowhere narrower than 0.44 um.
  A pin segment on the line is therefore judged with its cell's own current at the pin's width, and
  the rest at the rail's width. Where a finger joins, the merged shape is wider than the band, so
  this rule can only overstate the ratio.

Currents of the solver
----------------------

The rows do not balance at the finger nodes. At 752.09 the file has 0.3 uA to the west and 108.6 uA
to the east (at the workload's own power), and no other row meets that node. At 752.535 it has
108.6 uA to the west and 0.1 uA to the east. The solver's log counts 429,818 resistors on VSS, one per
row, so the difference flows through connections that the file does not list. Along the line the
listed rail current jumps between 0.1 and 100 uA from one gap between fingers to the next.

To find those connections we ran the sign-off's IR script for VSS again on the same database, with
every cell's power set to zero except that of ``u_log.write_data\[126\]$_DFF_P_`` (7.92 uW, 6.6 uA).
A and B then carry 4.23 uA, while no rail row from 752.77 to 766.04 um carries more than 5.3 nA. The
node at 752.535 belongs to ``u_log.log_count\[1\]$_DFFE_PP0P_``, which draws nothing, yet it has
4.23 uA on the west and 5.3 nA on the east. The solver therefore joins the nodes of a pin through
connections that have no metal, most likely through the cell's terminal, and these carry the current
past the rail. The metal has only the band, so in the layout the flop's current that goes east
(4.6 uA by the line model below) runs along the band all the way to the Via1 array at x = 768.36 um.

To see what the metal itself would carry, we modelled each rail piece as a uniform line between its
Via1 arrays, with every cell as a point source of its own current (1.25 times its power from the
sign-off power run, over 1.2 V) at its centre and every array as an ideal sink at its pad's edges.

- The point lies on the 70.6 um stretch between the arrays at x = 693.36 and 768.36 um. Its 29 cells
  draw 125.4 uA together, less than the solver puts through B alone. The line model gives 27.0 uA at
  752.4 um (0.18), 34.2 uA at the east pad (0.22) and 91.2 uA at the west pad (0.59).
- Over the die's 8,607 stretches the worst is 0.77, with 118.1 uA entering the array at
  (543.36, 1678.32) um on VSS from the west. Twenty stretches are above 0.5. The solver lists less than
  0.2 uA on the rail rows in the last 2 um before that array's pad.
- With each cell's current spread evenly over its width instead of at its centre, the worst is 0.63
  on the same stretch, 19 stretches are above 0.5, and the point stays at 0.17.

So the solver's rail currents are too high at some gaps between fingers and too low beside the
arrays. Both readings keep every Metal1 rail under the limit.

============================= ================== ================== ==================
Ratio                         Check (solver)     Merged width       Line model
============================= ================== ================== ==================
segment A, rail part          0.83 at 0.44 um    0.38 at 1.03 um    0.07 at 1.03 um
segment B                     0.88               0.88               0.18
worst Metal1 rail of the die  0.88 (B)           0.88 (B)           0.77 (VSS, 541.2, 1678.3)
============================= ================== ================== ==================

Rails on the line model in the check
------------------------------------

Because the solver's rail currents are not a bound, ``checks/supply_em.py`` now also judges every
Metal1 rail on the line model, as the group ``Metal1 rails, line model``. Everything comes from the
final DEF and the cell LEF, with the currents of the power run (``power/instances.tsv`` beside the
run's ``ir`` folder).

- A rail is a Metal1 wire of the special wiring. Pieces on one net and one y that touch are joined
  into one line. The Metal1 pads of the Via1 arrays on the line are its ideal sinks.
- Each cell is a source over the span of its supply pin shapes on the rail band, drawing 1.25 times
  its power over 1.2 V.
- Every stretch between two arrays is an item, and so is every rail end beyond the outer array, which
  feeds that one array alone. An item's current is the larger of the currents at its two ends, judged
  at the rail's 0.44 um against the same limit as the other groups.
- Each cell's current is taken both at its centre and spread evenly over its width, and each end gets
  the larger of the two sums. They agree for a cell inside a stretch. Where a cell overlaps an array's
  pad, the centre alone can put all of its current inside the pad.
- A rail with no Via1 array, a cell whose supply pin meets no rail, a cell on a rail with no power
  row, and a Metal1 wire of the special wiring that is not horizontal fail the check.

``make check-em`` on run signoff-4 passes. Its Metal1 lines:

.. code-block:: text

   Metal1               252061 items, worst  0.88: VSS 0.1 mA over 0.44 um at (752.4, 529.2)
   Metal1 cell pins     201569 items, worst  0.48: VSS 0.0 mA over 0.26 um at (488.8, 930.1)
   Metal1 rail current in cell pins  82993 items, worst  0.83: VSS 0.1 mA beside u_log.write_data\[126\]$_DFF_P_ at (752.2, 529.2)
   Metal1 rails, line model   8607 items, worst  0.77: VSS 118.1 uA from the west over 70.6 um at (541.2, 1678.3)
   supply EM check passed

================================== ==================================================
Line model on signoff-4            Figure (estimate)
================================== ==================================================
lines, stretches                   902 lines, 6,803 stretches and 1,804 rail ends
worst stretch                      0.77, VSS, 118.1 uA into the array at (543.36, 1678.32)
stretches above 0.5                21 (20 with the centre alone)
worst rail end                     0.63, VDD, 97.2 uA over 33.8 um at (365.6, 1054.6)
rail ends above 0.5                5
check run time, one core           65 s CPU, 113 s elapsed (56 s and 105 s before)
================================== ==================================================

The line model takes about 10 s of the run. Every line of signoff-4 has at least two arrays, so no
line failed for want of one.

We made the check fail on bad inputs, each a copy in ``build/`` of the power table or the DEF of
signoff-4 with one change:

- power: the power of ``clkbuf_1_0_0_cap_clk`` (sg13g2_buf_16 on the worst stretch, 60.7 uW) tripled;
- one array: the Via1 array at (543.36, 1678.32) removed;
- bare rail: all 19 Via1 arrays of the VSS rail at y = 1678.32 removed;
- no row: the power row of ``clkbuf_1_0_0_cap_clk`` deleted.

================== =================================================== =================================
Input              Line model                                          Check
================== =================================================== =================================
signoff-4          worst 0.77                                          passed
power              1.25, 193.1 uA from the west at (541.2, 1678.3)     failed, 1 item
one array          1.08, 165.8 uA over 145.6 um at (470.6, 1678.3)     failed, 1 item
bare rail          no Via1 array on the line, 687 cells, 1016.4 uA     failed, 1 item
no row             no power row for clkbuf_1_0_0_cap_clk               failed, cannot read the inputs
================== =================================================== =================================

In the first two, only the new group went over the limit. The other groups read the solver's currents
of the unchanged run, and with one array removed the solver's rows of that array were matched to the
array of the next VSS rail at (543.4, 1670.8), which lies within the 15 um reach of the via match.

What the line model leaves out
------------------------------

- The arrays are ideal sinks, so the grid's drop between two arrays does not drive current along the
  rail. To size it we took the solver's voltage at the cells on each array's pad, scaled it by 1.25
  and drove the difference through each stretch at 0.135 ohm per square. The added current is 1.1 uA
  at the median, 14.0 uA at the 99th percentile and 29.2 uA at most. It raises the worst stretch to
  0.80 (4.9 uA more at the same point), and it leaves 13 stretches between arrays above 0.5 against
  the 16 without it. This was a calculation for this record and is not part of the check.
- Where a cell's current enters along its width is not known. The model takes the worse of the centre
  and an even spread, not the cell's own contacts.
- Pin metal wider than the band is judged at the band's 0.44 um, which overstates the ratio there.
- Like the solver's currents, the model rests on the typical-corner power of the workload, so its
  figures are estimates.

Not checked
-----------

- How the solver joins a pin's nodes is inferred from its rows in the two runs, not read from the
  solver's source.
- The check keeps the rail items from the solver's currents beside the line model. The line model is
  not a bound where the grid's drop between arrays adds current, and the solver's items are not one
  beside the arrays.
- 14,125 pin rows off the rail line (in fingers, and slanted rows between a finger and the band)
  carry more than their cell's own current, up to 104.2 uA in ``load_slew4302`` (0.67 for the excess
  at the rail width). They were not traced one by one.
- Only the VSS line at the point was traced, and the run with one powered cell was made on VSS alone.
  VDD was covered by the line model alone.
- The check was run on signoff-4 alone, not on a layout of release 1.1.
