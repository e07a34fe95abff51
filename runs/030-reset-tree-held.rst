Core reset tree held, with its synchronizer at the centre
=========================================================

Issue part: the core reset reached the ``u_config.deskew`` registers through a chain of buffers in series,
and a production block builds a reset net as a planned tree. Release 1.1 builds the tree right after
global placement (``flow/reset_tree.tcl``, run 023), but design repair then reshaped it: on the release
layout (signoff-6) the reset loads sit 5 to 21 cells from the synchronizer. Two trials in run 023 held
the tree and failed timing elsewhere. This run held it again, on the release 1.1.1 flow, in three layouts
that differ only in ``flow/reset_tree.tcl``. Each went through the whole flow from synthesis, and then
through the sign-off command's slack, clocks and electrical groups (``--only``; r11 also power and ir).

Layouts
-------

- r9: every tree buffer and net held (``setDoNotTouch``), and a buf_16 of its own drives the top net
  from the centre of the top buffers. The net from the reset's driver to that buffer was left to repair.
- r10: as r9, with the top buf_16 beside the reset's driver instead.
- r11: as r9, and the synchronizer, its scan bypass multiplexer and the cells between them and the tree
  also move to the centre, beside the top buf_16. This is commit 8d34b5e.

Results
-------

Depth, cell count and arrival come from our own OpenROAD session on each run's database and slow-corner
extraction, walking from the synchronizer's output through buffers, inverters and the multiplexer to
every ``RESET_B`` pin of the 2,507 loads. The clock spread comes from a session of the same kind, with
each flop's clock arrival as the sign-off's SDC helpers measure it. Slacks come from the sign-off's own
reports, and cells are the final DEF's instances without fill, decap, tap and antenna cells.

================================================== ============ ============ ============ ============
Figure                                             signoff-6    r9           r10          r11
================================================== ============ ============ ============ ============
cells from the synchronizer to a load              5 to 21      15           17           7
cells on the reset net and its tree                529          389          389          381
latest load after the synchronizer, slow (ns)      4.33         3.85         3.58         2.66
recovery slack, func, slow (ns)                    +2.057       +2.277       +2.960       +3.932
removal slack, func, fast (ns)                     +0.303       +0.268       +0.257       +0.279
removal slack, shift, fast (ns)                    +0.076       +0.175       +0.413       +0.263
setup slack, every mode and corner (ns)            +0.739       +0.432       +0.391       +0.654
hold slack, every mode and corner (ns)             +0.074       +0.086       +0.084       +0.076
core-clock flops over 0.3 ns from the mean, slow   0            4            0            89
cells                                              33,034       33,163       33,631       32,718
overflow at global route (tracks)                  711          734          734          174
groups run                                         all          3 pass       electrical   5 pass
                                                                             fails
================================================== ============ ============ ============ ============

- r9 held the tree, but the synchronizer stood 0.8 mm from the tree's centre, and repair made the net
  from its driver to the top buffer a chain of nine buffers: every load sat 15 cells deep. Its worst
  setup path, from ``u_log.u_word2`` to ``u_log.log_rd_q[129]``, is a read of an SRAM that was clocked
  0.66 ns ahead of the flops' mean, against 0.83 ns on signoff-6. That is the tree builder's aim of the
  macro clocks on a different placement, not the reset.
- r10 put the chain ahead of the driver instead (17 cells), and failed the electrical group on one slew,
  at ``u_log.u_word1.u_macro/A_DIN[57]`` (0.98 ns against 0.60 ns in bist at the slow corner), away from
  the reset.
- r11 moved the synchronizer and the bypass to the tree's centre. Every load then sits 7 cells from the
  synchronizer, the latest 2.66 ns after it. Setup slack is 0.085 ns less than on signoff-6, hold,
  recovery and shift removal have more, and the layout has 316 fewer cells and less overflow at global
  route. Power is 125.0 mW against 124.3 mW (estimates). But its core clock tree came out wider: 89
  flops sit more than 0.3 ns from the mean at the slow corner, up to 0.472 ns after it (the
  ``u_config.quad_maximum`` registers, then ``u_store.expected``, ``u_store.mask`` and
  ``u_window.check_age``), where signoff-6 had none. The tree's bound of 0.3 ns, which release 1.1 met,
  is the project's and not a sign-off limit, and the sign-off's clocks group passed. A late-side path
  report on signoff-7 (slow, 5% late derate) shows the latest flops 12 buffers below the root. Two
  trunk stages there are buf_4 cells driving about 0.15 pF each (``clkbuf_3_0_0_core_clk`` and
  ``clkbuf_4_0_0_core_clk``, 0.26 ns slew, 0.34 and 0.39 ns), and two more drive a single buffer each
  (``clkbuf_8_1_0_core_clk``, ``clkbuf_9_1_0_core_clk``). The two buf_4 stages are loaded by the macro clock
  hook of ``flow/cts_after.tcl``, not by the tree builder: in the final DEF, ``clkbuf_3_0_0_core_clk``
  at (261.6, 1598.9) um drives ``macro_clock_buf_10`` at (763.7, 2033.6), and ``clkbuf_4_0_0_core_clk``
  at (231.8, 1708.6) drives ``macro_clock_buf_6`` at (763.7, 2097.9), each about 0.9 mm away. The hook
  picks an SRAM's source net by its arrival within 1.2 mm and does not weigh the wire that it adds to a
  small driver, so every flop below those two stages comes late. A bound on that wire, or a stronger
  driver where a macro buffer joins a net, is the next step; it was not tried. Why the two stages stack
  single-load buffers below them was not traced.

Decision
--------

r11 is taken into the flow (commit 8d34b5e) and signed off whole in run signoff-7, as the reset-tree candidate (branch candidate-1.2-reset-tree). The
setup margin that it gives up stays far above the plan's 0.15 ns. Its hand-off misses the Liberty view
bound by 0.4 ps at ``scan_out[3]``, a port timed by ``core_clk``, whose pin load grew (signoff-7), and its core
clock has 89 flops outside the tree's 0.3 ns bound, so release 1.1.1 stays the release. The layout is pictured in ``runs/layout-reset-tree.png``.

Next steps, tried (r12, r13)
----------------------------

Branch ``exp/macro-clock-sources`` (commit c077ce7) lets a tree cell smaller than buf_8 take a macro clock
buffer only within 200 um, on the flow of the reset-tree candidate. The flow ran to GDS, and no sign-off group was
run. At the tree stage the two north macros then found no early source: ``u_store.u_msk3`` was clocked
at 1.79 ns and ``u_store.u_exp3`` at 1.76 ns for an aim of 1.45 ns, where the reset-tree candidate had 1.33 and
1.74 ns from the two buf_4 stages. The ECO ended with setup +0.074 ns and hold +0.070 ns, under the
plan's setup margin, so it was not taken; the worst path was not read. Giving the chosen source a
stronger driver, where a far macro buffer joins a small one, was tried next (r13).

Branch ``exp/macro-clock-drivers`` (commit 0754d0c) makes any tree cell up to buf_8 that takes a macro
clock buffer more than 200 um away a buf_16. Six cells were upsized, two of them leaf buffers. The
sign-off's slack, clocks and electrical groups passed, with setup +0.397 ns; the ECO ended with hold
+0.085 ns. Of the core-clock flops, 29 sit more than 0.3 ns from the mean, the latest
``u_compare.aligned_beat[72]`` at 0.308 ns. The worst setup path runs from
``u_window.packet_tag[3]`` to ``u_window.timeout_event``. It was not taken: the spread is nearly closed
but the setup margin fell by a third against the reset-tree candidate, and no whole sign-off was run.

Not checked here
----------------

- The partial runs did not run DRC, LVS, antennas, the bench or the project's own checks; signoff-7 does.
- The reset tree of r10 was not studied further after its electrical failure.
