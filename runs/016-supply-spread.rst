Supply spread on Metal1
=======================

The peak workload's steady window now draws 124 mW in the sign-off power run, against 75.4 mW in
the grid's last sizing. On the layout of commit 90928a6 the EM check found 74 items over the
limit, all within about 100 um of the centre line:

.. code-block:: text

   Metal1               252391 items, worst  1.08: VSS 0.2 mA over 0.44 um at (741.1, 718.2)
   Metal1 cell pins     199751 items, worst  1.59: VSS 0.1 mA over 0.26 um at (752.8, 2041.4)
   Metal5                30040 items, worst  1.47: VDD 1.4 mA over 1.38 um at (741.6, 232.5)
   SUPPLY EM CHECK FAILED: 74 item(s)

The rail current near the centre is not the cells' own. The cells along half a strap pitch draw
about 5 uA, but the rails beside the centre straps carry 0.1 mA. Every east-west path out of the
taps runs between two TopMetal1 straps of a net, and there the Metal1 rails lie in parallel with
the Metal5 straps. At 22.68 um the three rails of a net (0.44 um, 0.135 ohm/sq) against one strap
(1.38 um, 0.103 ohm/sq) take about 40% of that spread, with half the DC limit of Metal5. The
strap pitch does not change this share. Only more Metal5 does.

We tried two grids, each a full flow run from the grid stage and a sign-off power, ir, routing,
grid and slack run:

- A: Metal5 every 11.34 um (12.2% per rail), TopMetal1 straps 20 um wide (23 TopVia1 cuts a
  crossing).
- B: Metal5 every 7.56 um (18.3% per rail, every slot midway between two rails), TopMetal1 as A.

===================== ========== ========== ==========
Worst ratio           90928a6    A          B
===================== ========== ========== ==========
Metal1 rails          1.08       1.00       0.68
Metal1 cell pins      1.59       1.32       0.91
Metal4 macro pins     1.01       0.81       0.63
Via4                  0.54       0.26       0.23
Metal5                1.47       0.71       0.54
TopVia1               0.50       0.23       0.17
TopMetal1             0.16       0.12       0.07
items over            74         4          0
IR drop, VDD / VSS    0.27/0.30% 0.20/0.20% 0.15/0.15%
global route overflow n/a        111        460
setup slack, slow     +0.370     -0.301     +0.038
hold slack, fast      +0.030     +0.059     -0.003
===================== ========== ========== ==========

The overflow of 90928a6 was not read in this run. Detailed routing ended with no markers in A and
B, and the sign-off routing and grid checks passed on both. A missed setup on 18 lane inputs
(``seq_data``), whose hold repair had put four delay cells on each. B missed hold by 3 ps on one
store data input (``u_store.u_exp1.u_macro/A_DIN[3]``). Both paths changed with the placement and
tree, which every grid change rebuilds. We have not shown whether the denser grid caused them, and
neither layout signs off.

B meets the EM target with the grid's plan structure unchanged, at the price of 37% of Metal5 over
the whole core, macros included. It is not adopted yet: the slack of a B layout must be brought
back first. Placement, antenna, DRC and LVS were not run on A or B.
