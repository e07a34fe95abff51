Release 1.5 layouts: clock, reset and port inputs
=================================================

Release 1.5 rebuilds the layout from the RTL with 1.4's CTRL[4] in the source, and changes how the
ports, the clock trees and the resets are built (plan, release 1.5). Layouts r1 to r5 are the steps
on the way to the release run. Each was judged by the sign-off's slack, clocks, electrical and
parasitics groups (``--only``) and by ``make check-tree`` on that partial run, except r1 and r5, which
did not reach a final database. r1 to r4 ran on the working flow as it grew, and what they answered
landed in commit 158694e; r5 ran that commit's routed-stage ECO with the sizing step below, which
commit c05566e then left out.

Layouts
-------

- r1: port cells at their pins, clock roots at their pins, SRAM branches through a buffer of their own,
  the core reset tree of run 030's r11 with leaves of seven. Stopped in detailed routing: the
  ``core_rst_n`` and ``test_mode`` cells had left their pins by 1,105 and 806 um, because a port cell
  taken out of its placement region is kept out of the region by legalization.
- r2: port cells join the region around their spot. Whole flow.
- r3: a clock gate more than 500 um from its driver gets a buffer of its own; macro sources reach
  1.6 mm and a branch aims 0.1 ns later; the reset tree keeps the gaps of a macro stack apart, and
  every cell between the synchronizer and the tree moves with it; a last design-rule round in the
  routed-stage ECO.
- r4: the capture reset is a planned tree as well, the nets from each synchronizer to its tree are
  held with the scan path on a buffer of its own, and the far gate's buffer is hung where the gate
  keeps its planned arrival.
- r5: r4's placement and tree, with three more steps in the routed-stage ECO: the SRAM clock and branch
  buffers sized on the extracted wires, two delay cells on each synchronizer's own reset, and a last
  setup round. It stopped in the ECO: the clock trunk check still failed after twelve rounds of
  rerouting, and a detailed route in those rounds left 1,942 violations. The sized branch buffers
  rerouted their long branches, which r4 had not. The sizing step was left out of the flow.

Results
-------

Figures of the sign-off's partial runs and of ``make check-tree`` on them, slow corner unless named.

============================================== =============== =============== ===============
Figure                                         r2              r3              r4
============================================== =============== =============== ===============
setup slack, func (ns)                         +0.554          see recovery    +0.572
hold slack (ns)                                +0.076          +0.064          -0.007 (removal)
core flops over 0.3 ns from the mean           176, to +0.625  30, to +0.376   0 (-0.198 to +0.253)
SRAM clocks ahead of the mean (ns)             0.097 to 0.840  0.490 to 0.811  0.270 to 0.899
cells from the synchronizer to a reset load    19 at every load 18             11
largest reset leaf (loads)                     7               7               7
recovery, func (ns)                            +2.074          -3.429          +3.557
removal, shift, fast (ns)                      +0.433          +0.417          -0.007
electrical group                               fail            fail (1 slew)   pass
clocks group                                   not judged      not judged      pass
overflow at global route (tracks)              309             997             1,284
============================================== =============== =============== ===============

What each step answered:

- r2's late flops sat behind ``clknet_leaf_0_core_clk``, a buf_16 whose net took a clock gate 1.2 mm
  away and 0.51 pF in the sign-off's extraction, so the stage below it switched 0.36 ns late. Its word0
  and word1 SRAMs hung on that branch too, 0.097 and 0.222 ns ahead of the mean. The far gate got a
  buffer of its own in r3.
- r2's reset loads were 19 cells from the synchronizer, with 0.49 pF on one leaf: the tree had grouped
  loads in two gaps of the store column, and repair had put eleven buffers between the synchronizer and
  the tree, on an inverter that the walk towards the synchronizer had not moved. Both were mended in r3.
- r3's recovery miss was the capture reset, which repair had strung into a chain of over 40 buffers
  across the capture strip (``u_cap_reset.stage[1]`` to ``u_deskew.g_lane[5].delay_line[12]``, -3.43 ns).
  Its 18 core reset cells were again repair buffers, on the scan path that shares the synchronizer's
  output. r4 built the capture reset as a tree and held the synchronizer's path.
- r4's removal miss is at the capture synchronizer itself in shift mode, where ``cap_rst_n`` is timed
  against the capture clock: at the tree's centre the synchronizer stands close to the port's cell, and
  the reset reaches it 7 ps too early at the fast corner. The release flow delays the synchronizers'
  own reset by two delay cells in the routed-stage ECO.
- r4's SRAM clocks were aimed on the placement estimate and came out 0.1 to 0.2 ns off it either way
  after routing. Sizing the buffers on the extracted wires (r5) brought the ECO's own figures to 0.444
  to 0.614 ns, but cost the trunk rounds their convergence, and the sign-off's extraction had read up to
  0.14 ns lower than the ECO's on the latest macros of r4.
- r4's worst setup path, +0.572 ns, runs from the BIST run bit's synchronizer to ``u_mbist.fail[6]``.
  The hold rounds of the routed-stage ECO had added buffers after its setup repair, and the release flow
  ends the ECO with one more setup round.

SRAM branches on r4
-------------------

The clock-tree stage logs each macro branch with its source, the distance, and the largest move at the
source's other sinks, which stayed at or under 11.5 ps (the bound is 20 ps). Three of the eleven, on
the placement estimate::

   u_log.u_word0.u_macro: clock from clknet_leaf_2_core_clk (1504 um, through macro_branch_buf_0), 1.60 ns for an aim of 1.52 ns, 11.5 ps at the source's other sinks
   u_store.u_exp3.u_macro: clock from clknet_3_1__f_core_clk (1100 um, through macro_branch_buf_6), 1.33 ns for an aim of 1.52 ns, 3.4 ps at the source's other sinks
   u_store.u_msk3.u_macro: clock from clknet_6_5_0_core_clk (547 um, through macro_branch_buf_10), 1.70 ns for an aim of 1.52 ns, 5.5 ps at the source's other sinks

Every branch went through a buffer of its own. Port cells stood at most 37.9 um from their pins
(``scan_en``), measured between pin centres, and both reset trees came out at three levels: 2,518 core
loads on 426 buffers and 849 capture loads on 140.

Timing views of r4
------------------

The parasitics and the three Liberty views were written from r4's final database as ``make handoff``
writes them, with the functional constraints of each corner, and ``checks/liberty_view.py
--all-short`` compared them with flat timing. Every port is short now, the largest lumped load being
that of a clock root and its wire (10 fF in the slow and typical views, 11 fF in the fast one), and
with the signed-off drivers the views agree with flat timing within 3.2 ps::

   slow  drivers short output max       90    1.0559    1.0540      -1.9      -2.7 scan_out[5] (0.010 pF)
   typ   drivers short output max       90    1.6036    1.6021      -1.6      -3.2 scan_out[1] (0.010 pF)
   fast  drivers short output max       90    1.8990    1.8980      -1.0      -2.0 scan_out[1] (0.011 pF)
   liberty view check passed: every port within 5 ps with one input transition, and every short port
   with the drivers (518 short ports, every port short)

On release 1.4's hand-off the same option fails at every corner (524 of 526 ports long, up to
146.8 fF at ``scan_in[0]`` and 118.5 fF at ``cap_clk`` in the slow view). These views are not a
hand-off: r4 is not signed off, and ``make handoff-timing`` was not run on them.

The spread check on release 1.4
-------------------------------

``make check-tree`` on signoff-10's run fails, as design review case H1 expects, with 18 misses. Its
recovery and removal rows are the floors themselves::

   flop arrival against the mean, slow (ns)    -0.223 to +0.345        within 0.300     FAIL
   flops over the bound                         61 (7 spare)            0                FAIL
   SRAM clocks ahead of the mean, slow (ns)     0.594 to 1.035          0.450 to 0.750   FAIL
   cells from the synchronizer to a load        4 to 17                 one depth        FAIL
   largest reset leaf (loads)                   net5905 8               at most 7        FAIL

The review gave 1.4 one flop 0.345 ns late and reset loads 5 to 21 cells deep. The check finds 61
flops over the bound, the latest a spare flop, and 4 to 17 cells, counted from the synchronizer's
output as run 030 counted r11's 7. The 5 to 21 cells were release 1.1.1's.

Own checks on r4
----------------

Run on r4's final DEF and its partial sign-off run:

=================================== ==============================================================
Check                               r4
=================================== ==============================================================
``make check-spares``               pass, worst reach 194.4 um (``input1104`` to group g50)
``make check-dead-cells``           pass, 31,505 cells checked
``make check-taps``                 pass
``make check-trunks``               fail: 10 of 712 trunk nets carry default-width wire, 4.6 to
                                    91.7 um, eight of them gated capture-clock trunks near
                                    (1110 to 1165, 1337 to 1373) um
``make port-inputs``                fail: 273 of 281 sequencer inputs carry a hold delay cell
                                    (281 on 1.4), hold at fast +0.078 to +0.265 ns, setup at slow
                                    +0.975 to +1.357 ns, register clocks -0.198 to +0.142 ns
                                    from the mean at slow
=================================== ==============================================================

The routed-stage ECO's own trunk check had passed after seven rounds on r4. Its clean-up route once
the blockages go, and the hold and design-rule rounds after it, are not checked again, and the final
DEF carries ten tapered trunks. The release flow of commit f247581 has the same gap, so its ``make
check-trunks`` is expected to fail as well. Main's routed-stage ECO now checks the trunks again after
the clean-up route, with every trunk held during it, and once more before the database is written,
starting new rounds where they fail. That change ran first in run signoff-12, on a later netlist, where
the trunks passed after 2 rounds and ``make check-trunks`` passed on the final DEF (720 of 720).

Next steps
----------

- The trunk rounds of the first release run kept coming back to the same nets: the gated capture-clock
  trunks ``clknet_2_0__f__00884_``, ``__00886_``, ``__00874_`` and ``__00880_`` in the capture strip (seven,
  six, five and four of the twelve rounds) and two SRAM branches, ``macro_branch_8`` and
  ``macro_branch_6`` (five and four). r4 closed in seven rounds with the same nets. Room beside those
  clock gates, or their trunks on fewer layers, is the cause to look at first.
- The SRAM clocks need a finer aim than the placement estimate gives, without rerouting the long
  branches in the routed-stage ECO. An estimate at the clock-tree stage that prices the trunk rule's
  width and spacing on the branches was not tried.

Not run
-------

No layout of this record went through DRC, LVS, antennas, the bench or the other own checks. The
first release run of commit c05566e stopped in the routed-stage ECO, its clock trunk check still
failing after twelve rounds (``FLW-0974``, three nets with 0.6 to 1.0 um of default-width Metal3 near
(1110, 1333) um), and the second, of commit f247581 with twenty rounds allowed, stopped the same way after twenty. From
round 13 on, each round rerouted one to three gated capture-clock trunks of the capture strip
(``clknet_0__00878_``, ``clknet_0__00888_``, ``clknet_2_0_0__00890_``, ``clknet_0__00862_`` and others),
a different set each time, and it ended on one net, ``clknet_0__00862_``, with 1.4 um of
default-width Metal3 at (1117.4, 1327.6) um.
