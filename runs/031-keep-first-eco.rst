Keep-first log mode as a functional ECO
=======================================

The fail log gains a keep-first mode (``CTRL.keep_first``, specified in the interface note under "Log
and fail stream"): a record that finds the log full is discarded and counted, so a long burst keeps its
first 256 records. The block was taped out as release 1.1.1, so the change is made as an ECO on its
routed database. The frozen design's RTL, constraints and scripts are unchanged, and ``make`` rebuilds
the release's database. The change lives in ``eco/``: patches of the RTL, the model and the testbench,
applied by ``make eco-src`` to a copy, and the scripts that patch the layout.

Patch
-----

The patched RTL (``eco/rtl.patch``, three files) is synthesized with the frozen design's script
(``make eco-synth``). It keeps every register name of the release and adds one register,
``u_config.keep_first``. A record lost to a full log is counted by the same term in both modes, so the
lost-record counter's logic is unchanged.

``eco/cones.py`` then compares every compare point of the released layout's netlist and the
resynthesized one: register data and reset pins, clock-gate enables, macro inputs and the top's outputs
(the scan outputs aside). Both netlists are simulated from the same 16,384 random values on every cut
point (register and macro outputs, inputs of the top, ``scan_en`` and ``test_mode`` held at 0).

================================ ==========================================================
Compare points                   17,169 released, 17,171 resynthesized
Changed                          61: ``A_WEN``, ``A_MEN``, ``A_REN`` and ``A_ADDR[7:0]`` of the
                                 three log macros (33), and the D pins of ``write_pointer``,
                                 ``read_pointer``, ``log_count``, ``held`` and ``read_wait``
Added                            2: D and RESET_B of ``u_config.keep_first``
Cells copied                     136 (135 gates and the new register)
Released cells removed           133 (106 gates, 26 repair, slew and hold buffers, and one
                                 clock buffer that drove nothing in the release)
================================ ==========================================================

Each changed point is rebuilt from the bottom up in the resynthesized netlist. A net whose values match
a released net (one that toggles at least 64 times in the run) is taken from the layout, preferring a
driver that is not a buffer, and any other net is made by a copy of its driving gate. Synthesis buffers
are not copied. The simulation only finds what changed. That nothing else changed, and that every
rebuilt point is right, rests on the equivalence check of the final netlist against the resynthesized
one (equiv, and rtl against the patched RTL), which passes.

Layout
------

``eco/patch.tcl`` runs on the release's ``6_final.odb`` in a flow variant of its own (``eco``). The fillers
are taken out and listed. New cells start at the centre of the released cells they connect to and are
legalized with every other cell locked. The rewired pins leave their old nets, and the gates that drove
only those nets are removed back to the first net with another load. The new register becomes a scan
flop and takes its clock, reset and scan enable from the nearest register of its clock and reset whose
nets are under the fanout limit (``clknet_leaf_78_core_clk``, 7 sinks before), and it joins that
register's chain, between ``u_compare.tag_stage2[1]`` and ``u_ingress.position[0]``. The 230 nets of the
patch are routed again.

``eco/repair.tcl`` follows the release's routed-stage ECO: the sign-off's extraction, design repair,
setup and hold repair, the trunk rounds, a last hold round and antenna rounds. Every released cell is
held from repair, so repair only adds buffers and sizes the patch's own cells. A released cell that
repair shifted by one site (``u_ingress.edge_data[125]``) is put back before each legalization. At the
end the 119,820 released fillers come back where the patch left their sites free (119,489), and new ones
fill the rest.

The first repair kept the release's margin of 0.2 ns and ended at +0.397 ns of setup. The worst path ran
from ``u_ingress.valid_in`` through the CONFIG decode that the patch copied for ``keep_first`` (the
released decode of ``stop_on_fail`` is merged with its own hold mux, so no net matched). Its x1 gates
drove long wires at slews up to 1.4 ns. Setup is now repaired to 0.75 ns, the release's worst slack, with
18 more buffers and 6 gates of the patch upsized.

Results
-------

The last dry run (``signoff run --only`` on the ECO's layout, 031-c in the table of runs) gave the same
layout and figures as the whole run signoff-8, against signoff-6 (release 1.1.1):

=========================================== ================ ================ ==============
Figure                                      signoff-6        signoff-8        ECO goal
=========================================== ================ ================ ==============
setup slack, every mode and corner (ns)     +0.739           +0.766
hold slack, every mode and corner (ns)      +0.074           +0.074
power at the peak workload (mW)             124.3            124.37
IR drop, VSS (%)                            0.22             0.22
supply EM, worst ratio                      0.71             0.71
cells added                                                  258              at most 600
cells removed                                                133              at most 750
cells resized                                                0                0
cells moved                                                  0                0
nets rerouted                                                1,000            at most 1,000
=========================================== ================ ================ ==============

The goals were written from the patch's size after the patch step of the first layout run, before its
repair and before any sign-off check had read it: 136 copied cells (``cones.txt``), up to 64 repair
buffers and up to two new fillers for each new cell, and the 132 cells that the patch step swept, with up
to three fillers under each new cell. The frozen check counts no filler, so the filler allowance is unused.
Nets rerouted sits at its bound: the patch routes 230 nets and repair 223, and the rest are neighbours
that the detailed router moved and two rounds of the trunk reroute. An earlier layout of the ECO without
the dead clock buffer's removal and its trunk rounds rerouted 969.

The frozen check keeps ports, pins, pin order, outline, clock tree and placement, and the layers
TopVia1 and TopMetal1 (review case E2). Its exceptions are the new register, a new clock sink, and the
133 removed cells, named from the dry run (case E3).

Tests
-----

The keep-first phases run inside ``+test=peak``, after its own checks, since the bench may have no more
than 12 runs: the first 256 records of a burst drain in order and then one record every three cycles,
keep_first is cleared and set while the log is full, the log refills at 255, a BIST starts and ends with
keep_first 1, and a core reset in mid-burst is followed by an access in the first cycle. Four planted
mutants of the changed lines (``tests/cases/``) are faults of the ECO's configuration, and the run catches
each. On the unpatched RTL the phases fail in eleven places. With keep_first at 0 the release's runs
print the same on the patched RTL as on 1.1.1's (CI of commit 065517c, both configurations: the logs
differ only in file paths and wall time, and the peak run's release part is unchanged before its
keep-first phases).

The first version of the run failed on the patched RTL by one edge: a register field of CTRL is loaded
at the first edge after the transfer, and the interface note said the second. Every register has been
loaded so since release 1.0, and only the CTRL actions act at the second edge. The reference model
agreed with the RTL. The note was corrected, and the run's expected edge follows it.

Not checked here
----------------

- 28 of the 136 patch cells were legalized more than 12 rows from their start, one 191.7 um away, since
  the rows around the log's pointer logic are full. Timing passes with them.
- The released clock tree keeps its other cells as built. The dead clock buffer came from the release's
  tree builder, and nothing in the release's checks reports a cell that drives nothing.
- A header record lost to a full header queue is counted as before, but no test reaches that case from
  the ports: at one beat a cycle the write register frees every cycle outside a BIST, and beats are
  dropped during one. A probe of the bench saw the queue hold at most one entry in every run.
