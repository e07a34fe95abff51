Sequencer input clocks on the routed layout (not taken)
=======================================================

Issue part: the sequencer input registers should be clocked ahead of the mean, so that each input
meets hold with its wire and flop alone and needs no delay cell. Run 024 set such clocks on placement
estimates and failed sign-off after routing. This run tried it in the routed-stage ECO, on the extracted
wires, where the clocks can be measured. The code is in commit f67e397 of branch
``exp/sequencer-clocks-eco`` (``flow/port_clocks.tcl``, sourced by ``flow/eco.tcl``). It is not in main.

Every trial started from the same routed database as release 1.1. ``5_2_route_unrepaired.odb`` of build
r8 has the same checksum as that of the release 1.1 clone. Each trial ran the whole ECO, and the
figures below come from its log; the log of trial b was overwritten before its end figures were read.
Trials a and b ran earlier versions of the script in the branch commit, which were not kept. No trial
went on to sign-off.

Starting point
--------------

The ECO's first extraction of that database, before any repair, gives these figures for the 281 input
registers (``5_2_route_eco_port_clocks.tsv`` of trial c). Hold figures are at the fast corner; "without"
is the hold slack less the early delay of the input's delay cells, which is an estimate, since removing
a cell also changes its neighbour's load and wire.

==================================================== ================================
Figure                                               281 input registers
==================================================== ================================
hold slack with the delay cells (ns)                 +0.097 to +0.237
early delay of the delay cells (ns)                  0.081 to 0.353, mean 0.185
hold slack without them (ns), estimate               -0.157 to +0.039, median -0.016
inputs under 0 ns without them                       167
inputs under the ECO's 0.08 ns aim without them      all 281
clock offset from the mean, fast (ns)                -0.036 to +0.105
clock offset from the mean, slow (ns)                -0.115 to +0.254
==================================================== ================================

So every input needs its clock earlier at the fast corner to meet the aim of 0.07 ns of margin and
0.01 ns for the new wires. The registers hang on 40 leaf nets. Thirty of them are driven by a buffer
that clocks sequencer input registers only, 7 or 8 each, and only those may move; their largest
shortfalls are 0.056 to 0.144 ns, and 0.237 ns at one leaf.

Trials
------

Each trial picks, for each leaf, a net higher in the tree to hang the leaf on (its driver's input net,
one level up, or the next one, two levels up), removes the delay cells of the inputs whose estimated
hold then meets the aim, routes and extracts the changed nets, and lets the ECO's repair go on as in
release 1.1.

==================================== ============ ============ ============ ============
Figure, ECO log                      release 1.1  trial a      trial b      trial c
==================================== ============ ============ ============ ============
leaves moved                         --           22           12           4 (3 resized)
delay cells removed                  --           122          94           30
worst hold after the move (ns)       +0.027       -0.128       -0.099       +0.012
ends under 0.07 ns at the repair     18           242          178          35
hold buffers of that repair          498          760          626          542
hold buffers of the last hold round  none         none         not kept     60
worst hold, end of ECO (ns)          +0.074       +0.074       not kept     +0.073
worst setup, end of ECO (ns)         +0.738       +0.619       not kept     +0.695
==================================== ============ ============ ============ ============

- Trial a took the first level whose advance covered the shortfall. One level brought 0.07 to 0.17 ns
  at the fast corner and two levels up to 0.24 ns. The paths onward from the registers lost what their
  clocks gained, and the repair gave them 262 hold buffers more than the 122 cells that were removed.
- Trial b also held the paths onward from each register to the ECO's margin. The register's scan path
  into the next flop was left out of that, since a delay cell there costs no budget. After routing, the
  hung leaves' clocks were far from their plan, because a leaf kept its place and took its clock from
  the upper net over a long new wire. At ``u_ingress.edge_data[92]`` the hold slack came out at
  -0.097 ns.
- Trial c planned every leaf on one timing before changing any. It moved a hung leaf beside the buffer
  whose input net it joins, so that the leaf drives the long wire and the tree above gets only a short
  stub. It also tried drive strengths buf_2 to buf_16, where the registers' slow-corner clock slew stays
  under 0.2 ns. The four moved leaves then came 0.072 to 0.128 ns earlier at the fast corner, against a
  plan of 0.075 to 0.186 ns. But only four of the 30 leaves had a choice inside the bounds. After the
  whole ECO the routed design had 57 more cells than release 1.1, 18 fewer delay cells (699 against 717)
  and 0.043 ns less setup slack.

Why trial c kept the other 26 (from its log, which lists each leaf's options at both corners):

=================================================================== ======
Bound that no choice met                                             leaves
=================================================================== ======
the net one or two levels up has the kit's fanout limit of 8 sinks   14
the slow-corner clock would leave the 0.35 ns window of the mean    10
the functional paths onward have too little hold slack to spare      1
no level brings the clock early enough                               1
=================================================================== ======

Five of the 14 were full only after other leaves had taken the free places on the same net. One level up
costs 0.15 to 0.26 ns at the slow corner, about twice what it gains at the fast corner. The sign-off's
clocks check allows port registers 0.5 ns from the mean with macros on the path ('signoff help timing'),
and the trial kept 0.15 ns of that for the new wires.

Decision
--------

Not taken. On this tree an earlier clock for the sequencer registers is one whole level (0.07 to 0.17 ns
at the fast corner), the nets above the leaves are full, and where a leaf could move, the layout ended
with more cells and less setup slack than release 1.1. The inputs keep their delay cells, with at least
0.99 ns of setup slack (``make port-inputs`` on signoff-5). A branch of its own for the sequencer column,
built by the tree step with free places at every level and then set on the extracted wires as trial c
does, is the next step. It was not tried.

Not checked
-----------

- No trial was signed off. The figures come from the ECO's own timing on OpenROAD's extraction, which
  matched the sign-off's worst hold on release 1.1 (run 025).
- The hold buffers that the repair added were not traced to their paths, apart from the scan inputs of
  the sequencer registers: 21 of them are driven by a buffer in trial c, against 20 in release 1.1.
