Sequencer input registers clocked early
=======================================

The sequencer port has a 4.9 ns input delay and a 0 ns minimum input delay, both counted from the
mean clock arrival. In signoff-4, 273 of the 281 inputs reached their register through at least one
hold delay cell (296 cells in all), and seq_data[93] spent 1.47 ns at the slow corner in two of them.
We tried to clock the input registers early enough that the input buffer, its wire and the flop meet
hold alone. Two layouts were built and routed with the working tree (portclk1 and portclk2), each
judged by a partial sign-off run (``--only slack,clocks,electrical``) and by ``make port-inputs``.
Neither is good enough to replace release 1.0.

Offset needed
-------------

The input delay is launched from the clock arrival at the reference register, which sits at the
mean, and the timer gives no reconvergence credit between that launch and the capture register. With
the 5% early and late derates, hold at the fast corner is

.. code-block:: text

   slack = d + 0.95 m - (1.05 (m + o) + 0.05 + t_hold)
         = d - 0.10 m - 1.05 o - 0.05 - t_hold

where d is the input buffer and wire, m the mean latency (1.028 ns in signoff-4), o the register's
offset from the mean and t_hold the flop's hold time. The signoff-4 reports give t_hold of about
-0.10 ns for sg13g2_sdfrbpq_1 and d of about 0.05 ns once the delay cells' own delays are taken out.
Evaluated input by input at o = 0, the slack without delay cells is -0.010 ns for the median input
and -0.049 ns for the worst. The tree's repair keeps 0.1 ns of hold in hand, so the offset must be

- -0.105 ns for the median input and -0.142 ns for the worst, at the fast corner.

We aimed at 0.15 ns ahead of the mean at the fast corner. The slow corner's latency is 2.29 times the
fast one's, which gives about -0.34 ns there, inside the sign-off's 0.5 ns window for port registers,
so no ``[[timing.offset]]`` entry was needed. Setup at the slow corner then keeps about 1.0 to 1.3 ns
on an input without delay cells (the inputs of portclk2 on branch 0 show +0.99 to +1.30 ns at
-0.34 to -0.42 ns).

Construction
------------

``flow/port_clocks.tcl`` is sourced from both tree hooks. Before the tree it traces every seq_* input
through buffers to the D pin of a flop and takes those 281 clock pins off core_clk, as is done for the
SRAMs. After the tree it groups the registers by position in eights on 36 leaf buffers, and the leaves
in fours on 9 branch buffers. Each branch is hung on the buffer of the core tree (ungated, no macro on
its net, fanout free) that brings its registers nearest the fast aim without leaving the slow window,
timed at both corners on the placement estimate. Each leaf is then sized. The tree's drivers, the new
ones included, are held during timing repair.

==================================== ======================= ========================
Setting                              portclk1                portclk2
==================================== ======================= ========================
aim at the fast corner               -0.16 ns                -0.15 ns
earliest allowed at the slow corner  -0.45 ns                -0.35 ns
sources tried                        any distance, 20 best   700 um, 10 best
==================================== ======================= ========================

Results
-------

Figures from ``make port-inputs`` on each sign-off run (inputs at both corners, worst of each) and from
the sign-off report. The full table of portclk2 is in the document "Sequencer inputs of run portclk2".

=========================================== ================= ================= =================
Sequencer inputs (281)                      signoff-4         portclk1          portclk2
=========================================== ================= ================= =================
inputs without a delay cell                 8                 177               94
delay cells on input paths                  296               143               284
clock offset, fast (ns)                     -0.110 to +0.146  -0.285 to +0.236  -0.224 to +0.359
clock offset, slow (ns)                     -0.189 to +0.237  -0.741 to +0.013  -0.422 to +0.361
input hold slack, fast (ns)                 +0.138            +0.204            +0.072
input setup slack, slow (ns)                +0.098            -0.110            -0.261
onward hold slack, fast (ns)                +0.076            -0.085            -0.071
onward setup slack, slow (ns)               +0.694            +0.817            +0.827
hold buffers at the tree / the ECO          683 / 721         1,103 / 889       974 / 708
sign-off setup / hold (ns)                  +0.073 / +0.033   -0.110 / -0.085   -0.261 / -0.071
sign-off clocks                             pass              fail              pass
=========================================== ================= ================= =================

.. code-block:: text

   portclk1  fail setup/func/slow_1p08V_125C: -0.10955 ns, seq_data[90] to u_ingress.edge_data[90]$_DFF_P_/D
   portclk1  fail hold/func/fast_1p32V_m40C: -0.085113 ns, u_ingress.edge_data[59]$_DFF_P_/Q to u_store.u_exp1.u_macro/A_DIN[27]; 24 of 14674 endpoints miss
   portclk1  fail port_skew/func/slow_1p08V_125C/core_clk: 0.74061 ns (at most 0.5), u_ingress.edge_data[114]$_DFF_P_/CLK at 1.752, mean 2.493; 57 of 377 port registers over
   portclk2  fail setup/func/slow_1p08V_125C: -0.26121 ns, seq_data[59] to u_ingress.edge_data[59]$_DFF_P_/D
   portclk2  fail hold/func/fast_1p32V_m40C: -0.071377 ns, u_ingress.edge_mask[13]$_DFF_P_/Q to u_compare.miscompare_data[49]$_DFF_P_/SCD; 25 of 14674 endpoints miss
   portclk2  PASS clocks: port_skew slow 0.42244 ns (at most 0.5), u_ingress.edge_side[8]$_DFF_P_/CLK at 2.005, mean 2.427

Where a branch lands early after routing, the inputs need no delay cell: every input on branch 0 of
portclk2 routed without one, at -0.18 ns, with at least +0.171 ns of hold.

Diagnosis
---------

The branches are placed and tuned on the placement estimate, and the tree's hold repair inserts its
delay cells on that estimate too. Routed and extracted, the branches moved against that estimate by
-0.16 to +0.11 ns at the fast corner (portclk2), and branch 8 of portclk1, hung 1.5 mm from its source,
came out 0.3 ns earlier than estimated. The global-route estimate of portclk2 (a session of our own on
``5_1_grt.odb``, one corner) does not track the routed layout better. Mean offset of each branch's
registers at the fast corner, in ns:

======== ========= ============ ======
Branch   placement global route routed
======== ========= ============ ======
0        -0.145    -0.175       -0.183
1        -0.159    -0.010       -0.223
2        -0.141    -0.103       -0.207
3        +0.000    +0.051       +0.095
4        -0.095    -0.086       -0.219
5        +0.148    +0.198       +0.262
6        +0.261    +0.305       +0.357
7        +0.011    +0.018       +0.071
8        +0.133    -0.006       -0.032
======== ========= ============ ======

Two faults follow:

- A branch estimated late got delay cells at the tree (seq_data[59] took two dlygate4sd3_1, 1.55 ns at
  the slow corner), then came out early and missed setup.
- Early registers launch early into the core. The worst onward hold paths end at the expected-data
  macros, whose hold time is 0.37 ns at the fast corner, and at scan inputs of the compare flops. The
  routed-stage repair keeps 0.08 ns on the router's extraction, which reads these paths more kindly
  than the sign-off's, as run 019 found at a store macro input.

Four branches of portclk2 ended late (+0.07 to +0.36 ns at the fast corner), and all 128 of their
inputs kept delay cells. For three of them no free tree net within 700 um was early enough on the
estimate. The fourth (branch 3) could not go earlier at the fast corner without leaving the slow
window on the estimate.

Release 1.1 layout
------------------

The branch script was taken out again (it stays in commit 958ba43), and release 1.1 keeps the
leaf hanging of release 1.0 with the sequencer registers in their new column on the west edge (run
022). ``make port-inputs`` on the partial sign-off of layout r4:

.. code-block:: text

   281 sequencer inputs, run r4; mean clock arrival 2.469 ns slow, 1.067 ns fast
   clock offset from the mean (ns): slow -0.171 to +0.007, fast -0.073 to +0.001
   data delay (ns): slow +0.356 to +0.765, fast +0.122 to +0.287
   hold slack at fast (ns): +0.101 to +0.254; setup slack at slow (ns): +0.984 to +1.348
   delay cells: 281 on 281 inputs

On the release layout (run signoff-5) the same check gives::

   281 sequencer inputs, run signoff-5; mean clock arrival 2.327 ns slow, 1.001 ns fast
   clock offset from the mean (ns): slow -0.119 to +0.250, fast -0.037 to +0.104
   hold slack at fast (ns): +0.128 to +0.242; setup slack at slow (ns): +0.992 to +1.336
   delay cells: 282 on 281 inputs

Every input still carries a delay cell, so this item stays open. The cells now cost the
inputs little: the worst input keeps 0.98 ns of setup slack, against 0.098 ns with two delay cells in
signoff-4, because the register stands beside its pin.

Next steps
----------

- Tune the branches where the wires are known: on global-route parasitics, or in the routed-stage
  ECO, which already extracts the layout.
- Keep the tree's hold repair off the sequencer inputs until the branches are final, so that no delay
  cell is inserted against an estimate.
- Feed far groups through a buffer of their own beside an early tree net rather than a long wire on
  that net.

Not checked
-----------

- At global route only the branch offsets of portclk2 were read. Its slacks were not timed, and
  portclk1 was not looked at there. The tree stage was judged only by the hook's own figures
  (FLW-984 and FLW-985 in the tree log).
- Only slack, clocks and electrical were run. Crossings, routing, DRC, IR and the rest were not.
- The typical corner was seen only in the clocks check (0.379 ns for portclk2, inside the window).
- Hold buffer counts differ from run to run with the tree itself, since taking 281 registers off the
  tree changes every branch above them. Their share due to the early launch was not separated.
