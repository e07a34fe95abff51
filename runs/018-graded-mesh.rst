Graded Metal5 mesh
==================

Supply EM was the open target of run signoff-2: 74 items over the derated limit, all within about
100 um of the centre line. Run 016 showed that a strap in every slot closes it, but that grid took 37%
of Metal5 everywhere, and its layout lost its slack. Here we measured where the current flows and
where signals need Metal5, and drew the dense mesh only where the first is high or the second low.

Maps
----

Both maps come from the layout of signoff-2, rebuilt unchanged as snap0 (same EM result, 74 items,
worst 1.59). ``checks/supply_spread.py current`` sums the solver's current through every
horizontal Metal5 and Metal1 segment that crosses a north-south cut, at 1.25 x the workload:

.. code-block:: text

   VDD distance  west: Metal5 / Metal1  east: Metal5 / Metal1   max M5
   VDD       15     25.2 / 1.4      ( 5%)     17.2 / 0.7      ( 4%)     0.87
   VDD       30     38.5 / 2.3      ( 6%)     12.4 / 0.9      ( 7%)     1.39
   VDD       75     18.9 / 1.5      ( 7%)      6.0 / 0.8      (12%)     0.40
   VDD      105      5.3 / 1.3      (20%)      2.2 / 0.6      (20%)     0.13
   VDD      150      2.5 / 0.8      (25%)      1.0 / 0.5      (30%)     0.07
   VDD      350     11.1 / 1.0      ( 8%)      2.8 / 0.2      ( 8%)     0.28

The current falls by a factor of seven within about 100 um of the centre line. At 350 um west, the
store column's west edge, it rises again: the solver joins each macro's supply stripes inside the
macro, so the column carries current east-west through the macros and hands it to the west strip
there. The rails' share is small across a whole cut, because most of a cut crosses macros, but in
the rows near the taps it reaches the 40% that run 016 derived.

``checks/supply_spread.py demand`` counts the global-route guides on Metal5 per 7.2 um cell as a
share of its tracks. Over the macros the mean is 3 to 4% (95th percentile 18%), in the east strip 2%,
in the west strip 16% (up to 32% beside the macro rows), in the channels 47% within 150 um of the centre
line and 59% beyond it, with 83 to 95% at the channels' west mouths.

Trials on a fixed placement
---------------------------

Each grid was drawn again on a placed and routed database by a scratch script (old supply wiring and
taps removed, pdngen and the tap hook run again) and judged by the sign-off power and IR groups and
``checks/supply_em.py``. Signal wiring was left as it was, so routing, DRC and timing were not judged
on these. G0 redrew the signed-off grid on the layout of signoff-2 and reproduced its figures exactly.

=================== ====== ====== ====== ====== ====== ======
Worst ratio         G0     G1     G2     G3     G4     G5
=================== ====== ====== ====== ====== ====== ======
Metal1 rails        1.08   0.73   0.68   0.68   0.77   0.78
Metal1 cell pins    1.59   1.02   0.86   0.86   1.08   1.05
Metal4 macro pins   1.01   0.64   0.62   0.62   0.63   0.68
Metal5              1.47   0.55   0.53   0.53   0.54   0.60
items over          74     3      0      0      1      1
IR drop VSS (%)     0.30   0.20   0.17   0.17   0.17   0.17
=================== ====== ====== ====== ====== ====== ======

- G0 to G3 on the placement of signoff-2, G4 and G5 on that of snap2 (below).
- G1: every slot, extra straps cut back except within 112.5 um of the centre line and over the
  macros' own outline; TopMetal1 20 um.
- G2: extra straps kept across the whole core in the macros' rows, within 112.5 um of the centre line,
  and east of the store column. G3: as G2 with a 90 um zone.
- G4: as G3, with each cut-back strap run on to the far edge of the TopMetal1 strap it ends under.
  On snap2 the zone's straps had ended inside a TopMetal1 strap, their end vias were removed, and the
  solver dropped the unfed ends, so the zone was thinner than drawn.
- G5: the zone bounded by TopMetal1 straps of each net within 110 um of the centre line, so that
  every strap is fed at both ends, and the fail-log channel left at the plan's mesh.

Layouts
-------

G3 went into the flow first (snap2), G5 after (snap3 to snap6). Global routing overflow, summed over
Metal2 to Metal5:

=================================== ======= ======= ======= ======= =======
Layout                              snap0   snap2   G4 run  snap3   snap6
=================================== ======= ======= ======= ======= =======
grid                                plan    G3      G4      G5      G5
overflow (tracks)                   492     930     1,259   1,074   n/r
tightest area                       ch. 0   log ch. log ch. ch. 0   n/r
detailed routing                    closed  closed  slow    closed  closed
=================================== ======= ======= ======= ======= =======

The G3 and G4 runs crowded the fail-log channel's mouth, which lies on the centre line (133 to 137% of
what detailed routing can fill at (749, 187) um). G5 keeps the plan's mesh there, and the tightest
spot went back to channel 0's west mouth, as in snap0. The overflow of snap6 was not read.

On the real layouts the EM check no longer passed:

===================== ======= ======= ======= ======= =======
Worst ratio           snap2   snap3   snap4   snap5   snap6
===================== ======= ======= ======= ======= =======
Metal1 rails          0.77    0.69    0.64    0.75    0.88
Metal1 cell pins      1.08    1.12    1.05    1.26    1.27
Metal5                0.54    0.59    0.66    0.66    0.67
items over            1       4       2       2       3
IR drop VSS (%)       0.17    0.17    0.19    0.17    0.17
===================== ======= ======= ======= ======= =======

Every remaining item was a Metal1 segment inside a cell's supply pin, and at first we took them for
the cells' own current. They are not. On snap6 the worst item, in the pin of ``load_slew4302`` (a
buf_1), carried 83 uA at the workload, while the power run gives that cell 1.56 uW, or 1.3 uA. The
solver's mesh joins the rail's nodes through the nodes of the cells' pin shapes, and at such places
the rail segment beside the pin carries almost nothing while the rail's current runs through the
pin's nodes. A cell's supply pin is a dead end off the rail, so it can carry no more than its own
cell's current.

The EM check now judges each pin segment with at most its cell's own current, from the sign-off
power run, and the rest of its current as rail current at the rail's width (a key of its own in the
report). On the currents of run signoff-3 this gives cell pins 0.48, rail current in pins 0.83 and
rails 0.88, and no item over the limit. The changed check failed as it should on a power file that
gave ``load_slew4302`` 200 uW (1.27 on its pin) and on a run without a power file.

A uniform mesh in every slot (trial B of run 016), drawn on snap3's placement, had left one such
item at 1.01 under the old check. The graded mesh is kept, because it leaves the channels their
Metal5.

The supply grid of the release layout, drawn from its DEF by ``make runs/grid.png``:

.. image:: grid.png
   :width: 300

Not checked
-----------

The split of a pin segment's current rests on the cells' power at the typical corner from the
workload's activity, so it is an estimate like the currents themselves. DRC and LVS of the graded mesh
were left to the whole sign-off runs, and passed there (runs signoff-3 and signoff-4).
