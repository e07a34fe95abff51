Edge straps and the ECO's extraction
====================================

Two faults showed on the layouts with the capture strip and the sequencer column (runs 021 and 022).

Rail ends at the core's edges
-----------------------------

The partial sign-off of layout r4 passed slack, clocks, electrical, power and IR, but the supply EM
check failed at one point:

.. code-block:: text

   FAULT: Metal1 rails, line model: 1.15 of the allowed current (VSS 177.3 uA from the east over 51.1 um at (1445.6, 778.7))
   FAULT: VSS Metal1: 1.12 of the allowed current (VSS 0.2 mA over 0.44 um at (1448.8, 778.7))
   SUPPLY EM CHECK FAILED: 6 item(s)

The rails reach the grid only through the via stacks under the TopMetal1 straps. The last VSS strap
stands at x = 1443.36 um, so each VSS rail runs 43 um further to the core's east edge with no stack
at its end, and the whole current of that stretch enters the one array. In release 1.0 the east
strip was nearly empty; now the capture clock's leaf buffers and the lane registers sit there. The
west ends are alike (43 um for VDD, 73 um for VSS) and now hold the sequencer column.

``flow/pdn.tcl`` now draws a 1.6 um Metal4 strap of each net along each side of the core, 1 to 4 um
inside its edge, joined to every rail and to every Metal5 strap of its net that it crosses. Each
rail end is then fed from both sides. On layout r5 (r4 with the edge straps) the EM check passed,
with the worst item of every layer as before (Metal5 0.66, TopVia1 0.19), and slack and power passed
unchanged. The straps' via stacks take Metal2 and Metal3 room beside the edge pins: the global route's
overflow rose from 164 to 798 tracks, all of which detailed routing cleared.

The ECO read hold kindlier than sign-off
----------------------------------------

Layout r5's sign-off kept +0.007 ns of hold at ``u_log.u_word1.u_macro/A_DIN[19]`` at the fast
corner, while the routed-stage ECO, which extracts as the sign-off does, had reported +0.058 ns
after its last route. Timing the final database in one session with each extraction showed that
the difference is the extraction alone: the router's ``extract_parasitics`` and OpenROAD's, with
the same rules and the same via resistances set on the cut layers, gave 0.058 and 0.007 ns. On the
clock net ahead of that macro's clock buffer (``clknet_4_1_0_core_clk``, a double-rule trunk) the two
agreed on capacitance (0.356 pF at the fast corner) but not on resistance: 1,868 ohms in 46 segments
against the sign-off's 2,489 ohms in 53, which is about the via resistance that the router's
extraction leaves out.

The ECO now writes a DEF of the routed database and has OpenROAD extract it (``flow/extract.tcl``),
with the same rules and via resistances as the sign-off, before its repairs and after its last
route. On the DEF of r5 that extraction gave the sign-off's figures for this net exactly. It costs
about 50 s a pass.

On layout r6 (the edge straps and the new extraction) the ECO read -0.012 ns of hold before its
repair and +0.005 ns after its last route, and the sign-off read +0.004 ns at the same macro input,
so the ECO now sees what the sign-off sees. The repair itself had brought that input over 0.07 ns;
the trunk rounds and the last route took it back. The ECO therefore ends with a hold round of its
own: while the extracted hold slack is under 0.05 ns it repairs hold again with the tree held and
routes only the changed nets, at most twice.

=========================== ============== ============== ==============
Layout                      r5             r6             r7
=========================== ============== ============== ==============
edge straps                 yes            yes            yes
ECO extraction              router's       sign-off's     sign-off's
ECO's last hold (ns)        +0.058         +0.005         +0.074
sign-off hold, fast (ns)    +0.007         +0.004         +0.074
sign-off setup, slow (ns)   +0.724         +0.720         +0.739
supply EM check             pass           not run        pass
=========================== ============== ============== ==============

Layout r7 adds the clock and reset trees of run 023; its last hold round was not needed.

Not checked: the solver's own via currents with the edge straps beyond the EM check's items, and
DRC of the new straps before the release run.
