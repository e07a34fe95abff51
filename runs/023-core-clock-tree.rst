Core clock tree and core reset tree
===================================

On the layout of signoff-4 the core clock reached its flops between 2.165 and 3.029 ns at the slow
corner on the sign-off's extracted wires, with a mean of 2.355 ns. The tree builder had reported a
skew of 0.141 ns against its own bound of 0.3 ns. The core reset reached the deskew registers through
chains of buffers that design repair had added at placement. Both trees were reworked here and judged
on three full flow runs of the working tree, snap023a to snap023c, each with a partial sign-off.

Late flops
----------

We timed every core-clock flop of signoff-4 in a session of our own (its layout, its slow-corner
parasitics and the functional constraints), as the sign-off does, midway between early and late
arrival. 95 flops were more than 0.3 ns after the mean and none more than 0.3 ns before it. They lie in
two branches:

- 80 registers ``u_config.transfer[*]`` behind the clock gate ``u_config.u_transfer_gate``, at +0.55 to
  +0.67 ns. The gate sits in the west strip, and its own tree of six levels spans channels 0 to 3 of
  the store column and the east strip.
- 15 registers of ``u_compare``, ``u_store`` and ``u_framer`` in channel 1 under two leaf buffers, at
  +0.36 ns.

The same pins timed on the tree stage's placement estimate and on the global routes show where the
spread appears:

=========================== =========== =========== ===========
signoff-4, slow corner      tree stage  global      extracted
                            (estimate)  route       (sign-off)
=========================== =========== =========== ===========
mean arrival (ns)           2.041       2.558       2.355
earliest, latest (ns)       1.880 2.198 2.319 3.088 2.165 3.029
flops over 0.3 ns from mean 0           101         95
transfer registers          +0.013      +0.435      +0.583
=========================== =========== =========== ===========

The spread appears with global routing, in a few stages. On the path of ``transfer[22]`` the stage
into ``clkbuf_3_1_0__00890_`` took 0.167 ns on the estimate and 0.541 ns extracted, with an input
slew of 0.771 ns. Its net ``clknet_2_0_0__00890_`` has a driver in channel 1 and loads in channels 0
and 2. The store macros block Metal1 to Metal4, and Metal5 runs east-west, so no wire can cross a
macro north-south. The router took the net round the east end of the column, 2,884 um of wire for
764 um of half-perimeter, while the estimate drew it straight across. The channel-1 branch hangs on
``clknet_8_16__f_core_clk``, which runs from channel 0 to channel 1 the same way (1,777 um for
518 um). In all, 32 tree nets of the three clocks had pins on both sides of a macro. The routed-stage
ECO was not the cause: the tree held the same 1,718 cells from the tree stage to the final layout.

Fix in the tree
---------------

The hook after the tree (``flow/cts_after.tcl``, section STORE COLUMN CROSSINGS) now looks for every
tree net with a load on the other side of a macro from its driver, and takes two steps:

- The load is hung on a tree net of its own side and branch (the same clock gate above it) whose
  driver comes near its planned arrival. The four nearest in time are tried and timed on the
  estimate, and the best is kept if it lands within 0.1 ns of the plan.
- A driver whose load has no such source moves beside the macros, level with its own row, to the
  side that needs less wire. Its input is then hung where the mean arrival of its loads comes back
  to the plan. The estimate and the router then take the same way.

The macro clock buffers no longer take a source across a macro either. The tree builder's settings
in ``flow/config.mk`` are unchanged. On snap023a the hook reported::

   [INFO FLW-0968] tree nets across macros: 19 loads hung on a source of their own side, 8 drivers moved beside the macros, 0 crossings left

=========================== =========== =========== ===========
snap023a, slow corner       tree stage  global      extracted
                            (estimate)  route       (sign-off)
=========================== =========== =========== ===========
mean arrival (ns)           2.065       2.513       2.374
earliest, latest (ns)       1.873 2.180 2.306 2.781 2.128 2.522
flops over 0.3 ns from mean 0           0           0
=========================== =========== =========== ===========

Every core-clock flop now lies within -0.246 and +0.149 ns of the mean on the extracted wires. The
insertion delay rose by 19 ps, to 2.374 ns at the slow corner (1.030 ns at the fast corner), and the
chip top balances to it. The SRAM clocks came out at 1.42 to 1.77 ns, at least 0.6 ns ahead of the
flops as planned, where signoff-4 had 1.32 to 2.20 ns.

Core reset tree
---------------

In signoff-4 the core reset left the synchronizer through a multiplexer (the scan bypass) and an
inverter, and design repair at placement had split its 2,615 loads into chains of up to 23 buffers and
inverters, mostly ``load_slew*`` cells of one and two drive. The latest load, ``u_config.deskew[57]``,
saw the reset 4.4 ns after the synchronizer's output.

The new script ``flow/reset_tree.tcl`` runs at the end of the hook after global placement, before
design repair. It takes the net that reaches the most reset pins of core-clock flops, removes the
buffers that synthesis left on it (15), and builds a tree of at most eight loads a net. The loads are
cut in two along the longer side of their box until each group holds eight or fewer, and each group
gets a buffer at its centre (buf_4 at the leaves, buf_8 above them, buf_16 higher up). A tree built by
the tree builder was not taken, because that runs after placement repair, which had already made its
chains by then. On both runs the script reported::

   [INFO FLW-0992] core reset _01333_: 2607 loads on a tree of 373 buffers in 3 levels, 15 earlier buffers removed

Design repair still reshaped the tree. On snap023a it rebuilt it into paths of 6 to 17 cells, about a
third shorter than before. For snap023b the tree's buffers and nets were held (``setDoNotTouch``) and
only the top net was left to repair. Repair then buffered that net, which crosses the die, into a chain,
so the loads sat 9 to 20 cells deep. For snap023c the top net was held as well, fed from one buf_16 at
the centre of the top buffers. Every load then sat exactly 9 cells from the synchronizer, including
the multiplexer, the inverter and the three cells ahead of it, and the latest load saw the reset
2.70 ns after the synchronizer's output, with a recovery slack of +3.849 ns at the slow corner and a
removal slack of +0.499 ns at the fast corner. That run failed elsewhere (below).

================================================== =========== =========== ===========
Core reset, slow corner, extracted                 signoff-4   snap023a    snap023b
================================================== =========== =========== ===========
cells from the synchronizer to a load, longest     23          17          20
cells from the synchronizer to a load, mean        14.0        9.8         14.3
buffers and inverters on the reset                 524         489         395
latest load after the synchronizer's output (ns)   4.42        3.74        4.37
recovery slack, slow corner (ns)                   +2.095      +2.553      +1.919
removal slack, fast corner (ns)                    +0.512      +0.436      +0.595
================================================== =========== =========== ===========

The depths and arrivals come from a session of our own on each run's layout and slow-corner parasitics,
and the slacks from the sign-off's own reports (paths from ``u_core_reset.stage[1]``). The committed
script is the one of snap023a, without the hold, because both held runs failed the slack group.

Results
-------

Partial sign-off (``--only slack,clocks,electrical``) of each run against signoff-4. Both runs are
full flow runs of this branch from global placement on. snap023a has the clock tree of commit 8ed05ec
and the reset tree of commit dec7762, snap023b the same with the reset tree held.

====================================== =========== =========== ===========
Figure                                 signoff-4   snap023a    snap023b
====================================== =========== =========== ===========
core clock mean arrival, slow (ns)     2.355       2.374       2.555
core clock mean arrival, fast (ns)     1.028       1.030       1.122
core-clock flops, earliest (ns)        2.165       2.128       2.349
core-clock flops, latest (ns)          3.029       2.522       2.796
flops over 0.3 ns from the mean        95          0           0
clock skew figure (ns)                 0.863       0.394       0.447
port skew figure (ns)                  0.674       0.246       0.241
worst setup slack (ns)                 +0.073      +0.085      -0.288
worst hold slack (ns)                  +0.033      +0.043      +0.047
slack, clocks, electrical              pass        pass        slack fails
trunk check (``make check-trunks``)    pass        pass        pass
====================================== =========== =========== ===========

snap023c (``--only slack,electrical``) failed too: setup by 0.038 ns from ``u_window.packet_tag[3]``
to ``u_window.timeout_event``, and hold by up to 0.166 ns at the fast corner from
``u_config.u_core_sync.stage[1]`` to the scan input of ``u_config.deskew[3]``. On that layout four
``u_config.deskew`` registers came 0.37 ns after the flops' mean arrival of 2.154 ns, so the crossing
repair alone does not hold every placement inside the 0.3 ns bound. Electrical passed.

On snap023b seven SRAM address inputs of the north pair missed setup, the worst by 0.288 ns::

   fail setup/func/slow_1p08V_125C: -0.28825 ns (at least 0), u_ingress.position[0]$_DFF_PP0_/Q to u_store.u_msk3.u_macro/A_ADDR[0]; 7 of 14772 endpoints miss, by 1.063 ns in all

That run's tree came out a level deeper (mean 2.555 ns), and ``u_store.u_msk3.u_macro`` was clocked at
1.584 ns, 0.97 ns ahead of the flops where the plan has 0.6 ns. The early macro clock hook had landed it
0.16 ns before its aim at the tree stage (1.50 ns for 1.66 ns). The address paths also carry chains of
``rebuffer*`` inverters of drive 1 with slews above 1 ns. We did not find out why the tree grew a level
on that placement.

Not checked here
----------------

- Only the groups slack, clocks and electrical were run. DRC, LVS, antennas, IR drop, power and the
  bench were not run on either layout.
- The clock fix was routed only together with a reset tree, never alone, and on three placements. It
  held every flop within 0.3 ns of the mean on two of them (snap023a, snap023b), not on snap023c.
  The late deskew registers of snap023c hang behind their own clock gate, like the transfer
  registers of signoff-4, and were not traced further.
- The misses of snap023b and snap023c were not mended. The reset tree therefore stays as design
  repair leaves it, which is a shorter tree than before but not the planned one. The held tree of
  snap023c is the planned one, and it is the next step once the tree builder's run-to-run depth and
  the early macro clocks are under control.
- The capture and TCK clocks go through the same crossing repair. Their figures were read only as far
  as the sign-off's clocks check, which passed on both runs.
- The sequencer input registers' early clocks were not measured again at the fast corner beyond the
  sign-off's port skew check.
