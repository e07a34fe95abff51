Port register clocks, the routed-stage ECO and the clock trunks
===============================================================

Three faults of run signoff-2 and of the grid trials of run 016 had their cause in the tree and the
router rather than in the grid, so each grid change moved them. Each got a fix of its own here, judged
on the layouts of the graded mesh of run 018 (snapshots snap2 to snap6 of this session, each a full
flow run of the working tree and a sign-off run of the groups named).

Sequencer input registers
-------------------------

The sequencer's inputs have a minimum input delay of 0 ns against the mean clock arrival, so every
input register whose clock comes later than the mean at the fast corner needs data delay in front of
it. Figures from a session of our own, one corner, on the router's extraction:

======================================== ================= ================= =================
Sequencer input registers (281)          snap0             snap5             snap6
======================================== ================= ================= =================
fast-corner clock against the mean (ns)  -0.004 to +0.095  -0.029 to +0.269  -0.027 to +0.117
mean offset (ns)                         +0.052            +0.037            +0.038
inputs with a hold delay cell            244               246               273
sign-off port skew, slow corner          pass              0.514 ns, fail    pass
======================================== ================= ================= =================

snap0 is the layout of signoff-2 rebuilt unchanged. The fast-corner offset is larger than the slow
one because the west leaves hang on long trunk wires, whose share of the delay grows at the fast
corner. We tried three fixes in the tree:

- The tree hook hangs each leaf buffer whose flops are mostly sequencer input registers on the tree
  net (among its three ancestors and the nearest candidates) that brings it closest to 0.06 ns ahead
  of the mean at the fast corner, within 0.14 ns of the mean at the slow corner, and gives it a
  stronger buffer where no source is early enough. At the tree stage this moved the mean offset from
  +0.05 to about 0 ns. After routing and extraction the offset is back.
- On snap4 and snap5 the sign-off's clock check failed: three port registers came 0.51 ns after the
  mean at the slow corner. The tree builder sizes cells by load and had driven their branch with a
  buf_1 and a buf_2 in series, which the placement estimate timed close to the rest. Holding the tree's
  drivers during timing repair (snap5) changed nothing. Building the tree from buf_4 and up with its
  skew bounded to 0.3 ns (snap6) did: the latest register is now 0.117 ns after the mean at the fast
  corner, and the check passes.
- The hold delay cells stayed. The tree's repair keeps 0.1 ns of hold in hand, which a register at the
  mean meets only with data delay, so almost every input keeps one delay cell (0.3 ns at the fast
  corner, 0.8 ns at the slow). No input has more than one, and the worst setup slack of an input path
  is above 0.8 ns, so the 65% budget holds, but the aim of inputs without hold cells is not met.

Hold at the routed stage
------------------------

The tree's repair works on placement estimates. With 0.1 ns in hand there, signoff-2 kept 0.030 ns at
the fast corner, and trial B of run 016 missed by 3 ps at a store macro input. The new ECO stage
(``flow/eco.tcl``, run by ``make`` between detailed routing and the fill cells) reads the routed
database, extracts it, repairs slew, capacitance and hold on the extracted wires with the tree held,
places only the new and resized cells, and routes their nets again.

================ =========== ============ ============= ============= ============
Layout           tree margin ECO margin   ECO cells     hold, router  hold, sign-off
================ =========== ============ ============= ============= ============
signoff-2        0.10        none         none          n/a           +0.030
snap3            0.05        0.03         236           +0.070        -0.019
g6 (not routed)  0.05        0.10         1,543         n/a           n/a
snap6            0.10        0.08         765           +0.109        +0.033
================ =========== ============ ============= ============= ============

On snap3 the sign-off's extraction read 0.09 ns less hold slack than the router's at
``u_store.u_exp2.u_macro/A_DIN[1]``. A margin of 0.1 ns at the ECO with 0.05 ns at the tree added
1,543 cells, and the rerouting that followed did not close (six violations left, two nets touching),
so the tree keeps its 0.1 ns and the ECO adds 0.08 ns. The same snap3 read three slew misses (2.66 ns
against 2.507 ns at the slow corner) on long deskew nets, so design repair now keeps a fifth of the
slew limit in hand, as it did for capacitance.

Clock trunks
------------

The net of signoff-2, ``clknet_6_2__f__00890_``, reaches no macro pin. Its leaves lie in the top row of
channel 0, and its Metal5 runs 1.1 um below the pin edge of ``u_store.u_exp0.u_macro``, where the
router could not keep the rule's spacing beside the macro's pins and wrote 12 um at default width. So
the tree script was not the cause. The router's own setting does not hold either: with tapering
turned off on a net (``setAutoTaper 0``), it still wrote tapered wire and warned that the setting was
not kept (the excerpt is in ``tools/log_excerpts.rst``, run 019).

The ECO stage therefore runs the project's trunk check on the routed database, blocks each tapered
stretch of a failing trunk on its layer, turns tapering off on that net and routes it again, holding
every other trunk net as it is, in rounds until the check passes. The blockages are then removed and
the route cleaned up once more with the trunks held.

===================================== ========= ========= ========= =========
Layout                                snap2     snap4     snap5     snap6
===================================== ========= ========= ========= =========
tapered trunk nets before the ECO     4         2         0         1
rounds                                failed    2         0         1
trunk check on the final DEF          3 fail    pass      pass      pass
===================================== ========= ========= ========= =========

On snap2 the other trunks were not yet held, and each reroute moved neighbouring trunks and tapered
them in turn, until the stage stopped after four rounds.

Not checked here
----------------

The ECO's hold margin rests on the gap between the two extractions on one layout; a layout whose gap
is larger would miss again. The early port clocks were not seen to remove any delay cell after
routing. The tree latency rose from about 1.7 to 2.0 ns at the slow corner once the small buffers were
barred.
