Cowfish-TCU integration notes
=============================

Cowfish-TCU is handed to the chip top as one flat hard block, ``cowfish_tcu``, in IHP SG13G2. It runs
on three asynchronous clocks (core 133 MHz, capture 125 MHz, TCK up to 20 MHz), takes its supply at ten
TopMetal1 taps and leaves TopMetal2 to the chip. These notes give what the chip top needs to place,
supply, clock, time and test it.

The tables come from run signoff-11, the whole sign-off run of release 1.4.1 (commit 93ab0c3), and every
figure names the run that made it. Release 1.4.1 is a metal-only ECO on release 1.4, itself a metal-only
ECO on release 1.3, the taped-out layout with keep-first in the source and spare cell groups (below).
Tables marked *generated* are written by ``checks/integration_tables.py`` from one sign-off run, and one
call refreshes them all::

   make integration-doc SIGNOFF_RUN=build/signoff/NAME RUN_NAME=NAME

IR drop and EM figures rest on the power of the peak workload, which the sign-off command takes from
the typical Liberty and the SRAMs' typical tables, so they are estimates.

Changes in release 1.5
----------------------

Release 1.5 is a new layout from the RTL, with release 1.4's CTRL[4] ``status_no_stop`` and release
1.4.1's third overflow stage in the source, and their behaviour unchanged. It is not a release yet:
its layout passes the sign-off command (run signoff-12), but two SRAM clocks miss their band, and no
hand-off of it has been written. These notes hand off release 1.4.1. For the chip top, release 1.5 will change the following:

- The ports, pins, pin shapes, pin order, outline, supply taps, clocks, modes and port budgets are those
  of 1.4. No LEF abstract of 1.5 has been written yet.
- Every input port drives one buf_4 and every output port is driven by one, at the core's edge in front
  of its pin, and each clock pin drives one buf_8 there, the root of its tree. The load that a view lumps
  on a clock pin is that cell and its short wire, in place of the long wire to the tree of earlier
  releases (38.5 fF at ``core_clk``, 118.5 fF at ``cap_clk`` and 20.4 fF at ``jtag_tck`` in 1.4's slow
  view). The south pins stand 15.12 um from the first row, so ``core_clk`` and ``jtag_tck`` have their
  root about 16 um from the pin.
- With every port short in the views, the Liberty view check is meant to bound every port with the
  signed-off drivers (below), so that the chip top may time the ports with the views. Until release
  1.5's hand-off passes that check, the ports are to be timed flat, as for 1.4.
- The core and capture resets are planned trees, every load at one depth from its synchronizer.
- Every cell, wire and mask is new, and so are the netlist, parasitics, timing views, GDS and spare list.
  The spare list again names every cell of the 92 groups, and test patterns must be generated again.

Changes in release 1.4.1
------------------------

Release 1.4.1 is a metal-only ECO on release 1.4. The capture FIFO's overflow toggle crosses to the core
clock through three stages, one more than the capture reset's clear, so that a capture reset after a FIFO
overflow logs no FIFO_OVERFLOW record, sets no flag and stops nothing (interface note, resets). Nothing
else in the function changes. For the chip top:

- No port, pin, pin shape, pin order, outline, supply tap, clock, mode, port budget or view format
  changes. The LEF abstract is that of 1.3.
- The revision remakes the masks of Metal1 to Metal5 and Via1 to Via4 again. Every cell, fill and tap
  cell keeps its place, and TopVia1 and above keep every shape.
- The netlist, parasitics, timing views and GDS are new and must be taken from this release. The third
  stage is spare flop ``spare_g18_flop0`` in its place on scan chain 10, so the chains keep their
  lengths and order, but test patterns must be generated again.
- The spare list, ``cowfish_tcu.spares``, no longer names ``spare_g18_flop0`` (1,547 cells, 88 whole
  groups of 92). The ECO abandoned no cell.

Changes in release 1.4
----------------------

Release 1.4 is a metal-only ECO on release 1.3. It adds CTRL[4] ``status_no_stop``, which keeps STATUS
records from setting ``seq_fail`` (interface note, configuration registers and stop-on-fail). With the
bit at 0, its reset value, the block behaves as release 1.3. For the chip top:

- No port, pin, pin shape, pin order, outline, supply tap, clock, mode, port budget or view format
  changes. The LEF abstract is that of 1.3.
- The revision remakes the masks of Metal1 to Metal5 and Via1 to Via4. Every cell, fill and tap cell
  keeps its place, and TopVia1 and above keep every shape. The base layers are those of 1.3.
- The netlist, parasitics, timing views and GDS are new and must be taken from this release. Three
  spare flops are now in use on their scan chains, at their places in the chains of 1.3, so the chains
  keep their lengths and order, but their captured values now follow the new logic and test patterns
  must be generated again.
- The spare list, ``cowfish_tcu.spares``, no longer names the 16 cells that the ECO used (1,548 cells,
  89 whole groups of 92). The ECO abandoned no cell.

Changes in release 1.3
----------------------

Release 1.3 is a new layout from the RTL, with the keep-first mode of release 1.2 in the source and
spare cell groups for later metal-only changes. The ports, pins, pin order, outline, supply taps,
clocks, modes and port budgets are those of 1.2. For the chip top:

- Every view is new and must be taken again from this release: the netlist, parasitics, timing views,
  GDS and LEF abstract. The abstract's pins and obstructions are in the same places.
- The scan chains are new, stitched again by place with the spare flops in them (chains 0 to 10 on
  ``core_clk`` and 11 to 15 on ``cap_clk``, at most 450 flops). Test patterns must be generated again.
- The function at the ports is that of 1.2. A header record is no longer counted as lost to a full
  header queue, since the queue cannot fill (interface note, log and fail stream).
- The spare list, ``cowfish_tcu.spares``, is handed off with the views.

Views and reports
-----------------

``make handoff`` builds the views from the final database under ``build/handoff/``. It also makes the
reports under ``build/handoff/reports/`` (``make handoff-reports``) from the sign-off run that ``make
signoff`` leaves in ``build/signoff/cowfish_tcu``, or from the run that ``SIGNOFF_RUN`` names.
The reports use that run's report, its own copy of the layout, its database and its extraction.

=================== ================================== ==============================================
View or report      File                               Use
=================== ================================== ==============================================
layout              cowfish_tcu.gds                    GDS merge at the top
abstract            cowfish_tcu.lef                    placement and routing at the top
timing              cowfish_tcu_CORNER.lib             slow, typical and fast corners
netlist             cowfish_tcu.v                      top-level simulation and equivalence
parasitics          cowfish_tcu_CORNER.spef            flat timing of the top
constraints         MODE_CORNER.sdc                    each mode at each corner (func_slow.sdc ...)
spare list          cowfish_tcu.spares                 cells that may drive nothing (metal-only ECOs)
timing report       reports/timing.rpt                 worst setup and hold paths by mode and corner
IR report           reports/ir.rpt                     worst static drop of each rail and where
EM report           reports/em.rpt                     worst current ratio by layer and where
clock report        reports/clocks.rpt                 insertion delay and port register arrivals
pins and taps       reports/pin_order.csv, taps.rpt    every pin in order, and the supply taps
=================== ================================== ==============================================

Outline and keep-outs
---------------------

The die is 1,506.72 x 2,260.44 um with the long side north-south, fixed at RTL freeze. It has no pins
on the north edge.

- The block routes its signals on Metal2 to Metal5 and its grid on Metal5 and TopMetal1. The abstract
  blocks every layer that the block uses, Metal1 to TopMetal1, over the whole die, cut back only around
  the pins.
- TopMetal2 is free for the chip over the whole block. The chip may cross the block on TopMetal2 alone,
  and reaches the supply taps with TopVia2.
- Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.

Pins
----

The sequencer port is on the west edge, the lanes and the capture clock on the east edge, and the fail
stream, status, TAP, test pins, core clock and core reset on the south edge. The data and mask bits
that feed store slice k stand opposite that slice, slice 0 lowest, and lanes 4k to 4k+3 stand opposite
it on the east edge. The tables give the order, in runs of one bus, with the first and last pin centres
along the edge. Every pin is listed by ``checks/pin_order.py`` in ``reports/pin_order.csv``. The order
fixed at RTL freeze (``runs/pin_order.csv``) matched the layout of run signoff-11 pin for pin.

.. generated pins: begin

.. table:: West edge, 283 pins in order of rising y, run signoff-11 (generated)

   ======= ============================== =========== ========= ==========
   Order   Pins                           From y (um) To y (um) Pitch (um)
   ======= ============================== =========== ========= ==========
   0-2     seq_valid, seq_ready, seq_fail 592.62      597.66    2.52
   3-26    seq_side[0] to seq_side[23]    600.18      658.14    2.52
   27-58   seq_mask[0] to seq_mask[31]    921.90      960.96    1.26
   59-90   seq_data[0] to seq_data[31]    962.22      1001.28   1.26
   91-122  seq_mask[32] to seq_mask[63]   1291.08     1330.14   1.26
   123-154 seq_data[32] to seq_data[63]   1330.98     1370.04   1.26
   155-186 seq_mask[64] to seq_mask[95]   1659.84     1698.90   1.26
   187-218 seq_data[64] to seq_data[95]   1699.74     1738.80   1.26
   219-250 seq_mask[96] to seq_mask[127]  2028.60     2067.66   1.26
   251-282 seq_data[96] to seq_data[127]  2068.92     2107.98   1.26
   ======= ============================== =========== ========= ==========

.. table:: East edge, 130 pins in order of rising y, run signoff-11 (generated)

   ====== =============================== =========== ========= ==========
   Order  Pins                            From y (um) To y (um) Pitch (um)
   ====== =============================== =========== ========= ==========
   0-63   lane_data[0] to lane_data[63]   922.32      1369.62   2.52
   64-65  cap_clk, cap_rst_n              1512.84     1517.04   4.20
   66-129 lane_data[64] to lane_data[127] 1660.26     2107.56   2.52
   ====== =============================== =========== ========= ==========

.. table:: South edge, 113 pins in order of rising x, run signoff-11 (generated)

   ====== ========================================================================================= =========== ========= ==========
   Order  Pins                                                                                      From x (um) To x (um) Pitch (um)
   ====== ========================================================================================= =========== ========= ==========
   0-1    core_clk, core_rst_n                                                                      804.48      810.72    6.24
   2-3    fail_valid, fail_ready                                                                    816.96      822.72    5.76
   4-67   fail_data[0] to fail_data[63]                                                             828.96      1212.48   6.24
   68-73  stat_busy, stat_fail, stat_fifo_overflow, stat_log_lost, stat_bist_active, stat_bist_fail 1218.72     1248.96   6.24
   74-78  jtag_tck, jtag_tms, jtag_tdi, jtag_tdo, jtag_trst_n                                       1255.20     1279.68   6.24
   79     test_mode                                                                                 1285.92     1285.92
   80     scan_en                                                                                   1291.68     1291.68
   81-112 scan_in[k], scan_out[k] alternating, k = 0 to 15                                          1297.92     1486.56   6.24
   ====== ========================================================================================= =========== ========= ==========

.. generated pins: end

Supply
------

Each rail enters at five TopMetal1 taps on the north-south centre line, the block's only supply pins.

.. generated taps: begin

.. table:: Supply taps, centres from the die's south-west corner, die 1,506.72 x 2,260.44 um, run signoff-11 (generated)

   ==== ========= ======= ================================================= =============
   Rail Layer     x (um)  y (um)                                            Size (um)
   ==== ========= ======= ================================================= =============
   VDD  TopMetal1 738.360 238.140, 684.180, 1,130.220, 1,576.260, 2,022.300 20.00 x 68.04
   VSS  TopMetal1 768.360 238.140, 684.180, 1,130.220, 1,576.260, 2,022.300 20.00 x 68.04
   ==== ========= ======= ================================================= =============

.. generated taps: end

The chip's grid must join each tap from TopMetal2 through TopVia2.

The chip's static IR drop limit is 2% of the supply per rail at 1.25 times the peak workload's power.
Because the drops of the two levels add, the block takes 1.6% of that and the chip's grid from the pads
to these taps gets the remaining 0.4%, both at 1.25 times peak power. The sign-off command holds the
block to 1.6% at the workload's own power, which is looser than the share, so we give the block's drop
scaled to 1.25 times peak as well. The drop is static, with the taps as ideal sources.

Supply EM is judged at 1.25 times the peak workload's current, for a junction at 125 C and ten years
of continuous duty. Every wire and via must stay under 70% of its LEF DC limit derated to half, which is
35% of the LEF figure. ``checks/supply_em.py`` computes the ratio of each item's current to that limit
from the currents of the sign-off IR analysis.

.. generated supply: begin

.. table:: Static IR drop at 127.4 mW, run signoff-11, estimate (generated)

   ==== ========= =========== ================== =====================================
   Rail Drop (mV) At peak (%) At 1.25 x peak (%) Worst at (um)
   ==== ========= =========== ================== =====================================
   VDD  2.53      0.211       0.264              clkbuf_4_5__f_cap_clk (1469.7, 782.0)
   VSS  2.77      0.231       0.288              clkbuf_4_5__f_cap_clk (1469.7, 779.0)
   ==== ========= =========== ================== =====================================

.. table:: Supply EM, worst ratio to the derated limit by layer, run signoff-11, estimate (generated)

   ================================ ======= ===== ===========================================================
   Layer                            Items   Worst Where
   ================================ ======= ===== ===========================================================
   Metal1                           247,940 0.68  VDD 0.1 mA over 0.44 um at (1343.0, 782.5)
   Metal1 rail current in cell pins 85,638  0.67  VSS 0.1 mA beside clkbuf_leaf_11__00889_ at (1373.4, 778.7)
   Metal1 rails, line model         9,392   0.62  VSS 95.8 uA from the west over 33.8 um at (1141.2, 1232.3)
   Metal4 macro pins                16,972  0.73  VSS 1.4 mA over 2.81 um at (772.0, 269.9)
   Metal5                           99,891  0.67  VSS 0.6 mA over 1.38 um at (760.4, 274.1)
   ================================ ======= ===== ===========================================================

No item is over the limit. The other 12 layers and via layers stay below 0.5.

.. generated supply: end

A cell's supply pin is judged with at most its cell's own current from the power run. The solver's
mesh sends part of the rails' current through the nodes of the cells' pins, and that part is judged as
rail current at the rail's width, in a row of its own (run 018).

The solver's rail currents read low beside the Via1 arrays, so the Metal1 rails are also judged on
their own metal. Each rail stretch between two arrays is a uniform line with the arrays as ideal sinks,
and every cell on it draws its own current from the power run. This line model leaves out the grid's
drop between arrays (run 027).

Clocks
------

========= ========== ========== ================================================================
Clock     Pin        Period     Contents
========= ========== ========== ================================================================
core      core_clk   7.518 ns   everything but the lanes and the TAP, including the 11 SRAMs
capture   cap_clk    8.0 ns     lane deskew and the write side of the capture FIFO
TCK       jtag_tck   50 ns      TAP controller and its data registers
========= ========== ========== ================================================================

The three clocks are asynchronous to each other. ``core_clk`` enters on the south edge near the middle,
``cap_clk`` on the east edge and ``jtag_tck`` on the south edge.

Insertion delays are measured by ``checks/clock_latency.tcl``, in one OpenROAD session a mode and
corner, on the sign-off run's database with its extracted parasitics and with ``sg13g2_buf_4`` driving
each clock pin as the constraints set. Each figure is midway between the early and late arrival under
the 5% derates, from the clock pin to a flop's clock pin. The mean over a clock's flops is the
reference from which the port budgets count, so the chip top should balance its tree to that mean. The
SRAMs' clock pins are taken from a level of the core tree about 0.6 ns ahead of the flops, by design.

.. generated clocks: begin

.. table:: Clock insertion delay from the pin (ns), functional mode, run signoff-11 (generated)

   ======== ====== ===== ===== ===== ===== ===== ===============
   Clock    Corner Flops Mean  Min   Max   Skew  SRAM clock pins
   ======== ====== ===== ===== ===== ===== ===== ===============
   core_clk slow   4736  2.557 2.334 2.902 0.569 1.523 to 1.963
   core_clk fast   4736  1.125 1.031 1.301 0.270 0.704 to 0.853
   cap_clk  slow   1944  1.745 1.554 1.928 0.374 none
   cap_clk  fast   1944  0.715 0.618 0.804 0.186 none
   jtag_tck slow   291   0.648 0.640 0.661 0.021 none
   jtag_tck fast   291   0.300 0.291 0.309 0.018 none
   ======== ====== ===== ===== ===== ===== ===== ===============

In scan shift the trees give the same figures.

.. generated clocks: end

The port registers are those that each interface's inputs meet first and its outputs leave from, traced
with the mode's case analysis. The scan rows come from the shift mode, the rest from the functional
mode. The offset is that of the register farthest from the clock's mean. ``jtag_tdo`` leaves from a
flop on the falling edge of TCK, and its arrival counts from that edge. ``fail_ready`` also ends at the
enable of the output buffer's clock gate, whose clock pin stands well ahead of the flops and sets the
spread of that row.

.. generated ports: begin

.. table:: Clock arrival at the port registers (ns from the pin), run signoff-11 (generated)

   ======== =================== ======= ========= ============== ============== ============== ==============
   Clock    Interface           Ports   Registers Slow           Slow from mean Fast           Fast from mean
   ======== =================== ======= ========= ============== ============== ============== ==============
   core_clk sequencer           inputs  281       2.354 to 2.812 +0.255         1.033 to 1.208 -0.092
   core_clk sequencer           outputs 2         2.468 to 2.483 -0.089         1.082 to 1.084 -0.043
   core_clk fail stream, status inputs  9         1.774 to 2.606 -0.783         0.808 to 1.139 -0.317
   core_clk fail stream, status outputs 71        2.385 to 2.624 -0.172         1.066 to 1.166 -0.059
   cap_clk  lanes               inputs  128       1.555 to 1.756 -0.190         0.618 to 0.755 -0.097
   jtag_tck TAP                 inputs  9         0.651 to 0.660 +0.012         0.303 to 0.308 +0.009
   jtag_tck TAP                 outputs 1         0.657 to 0.657 +0.009         0.309 to 0.309 +0.009
   cap_clk  scan                inputs  5         1.567 to 1.765 -0.178         0.663 to 0.727 -0.052
   cap_clk  scan                outputs 5         1.571 to 1.916 -0.174         0.667 to 0.801 +0.086
   core_clk scan                inputs  11        2.468 to 2.752 +0.195         1.082 to 1.293 +0.168
   core_clk scan                outputs 11        2.557 to 2.753 +0.196         1.131 to 1.294 +0.169
   ======== =================== ======= ========= ============== ============== ============== ==============

.. generated ports: end

Port budgets
------------

Input and output delays are outside the block and count from the mean clock arrival at the block's
registers. A set_input_delay of 4.9 ns thus means that data reaches the pin at most 4.9 ns after the
clock edge at that mean, and a minimum of 0.0 means that it must not change before that edge. The block
assumes ``sg13g2_buf_4`` driving every input and 20 fF on every output. Every sequencer input enters a
flop at the west edge, and ``seq_ready``, ``seq_fail``, the fail stream and the status leave from flops.

===================== ============================== ========= ======= ======= ===========
Interface             Ports                          Clock     Input   Output  Room inside
===================== ============================== ========= ======= ======= ===========
sequencer             ``seq_*``                      core_clk  4.9     4.9     2.39
fail stream, status   ``fail_*``, ``stat_*``         core_clk  3.0     3.0     4.29
lanes                 ``lane_data``                  cap_clk   3.6             4.18
TAP                   ``jtag_tms``, ``jtag_tdi``,    jtag_tck  25.0    25.0
                      ``jtag_tdo``
scan, chains 0 to 10  ``scan_in``, ``scan_out``      core_clk  3.759   3.759
scan, chains 11 to 15 ``scan_in``, ``scan_out``      cap_clk   4.0     4.0
===================== ============================== ========= ======= ======= ===========

The table gives the func and bist modes, in ns. Every minimum is 0.0. The room inside is the setup time
left to the block's wire, buffer and flop at the slow corner after the clock uncertainty of 225 ps.
``jtag_tdo`` changes on the falling edge of TCK, and its output delay counts from that edge. In these
modes ``test_mode`` and ``scan_en`` are held at 0, the BIST select at 0 in func and at 1 in bist, and
each reset input has no input delay but a bound of 7.5 ns to its synchronizer, with no hold check.

In the shift mode every clock runs at 40 ns and every port, inputs and outputs alike, is timed at 20 ns
with a minimum of 0.0. ``core_rst_n`` and ``cap_rst_n`` are then data of their own clocks, and
``test_mode``, ``scan_en`` and ``jtag_trst_n`` are held at 1.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain,
so the chip needs no timing on the release. The path from each reset pin to its synchronizer is bound to
7.5 ns inside the block. The chip must hold each reset low for at least four cycles of its own clock and
four of the core clock. Scan treats the resets differently, as given under the scan section.

No port accepts a transfer while the logic behind it is in reset. ``seq_ready`` and ``fail_valid`` are 0
while the core reset is asserted, and ``seq_ready`` stays 0 for at least two core cycles after
``core_rst_n`` rises.

============ ===================================================================================
Reset        What it does alone
============ ===================================================================================
core_rst_n   Frees every tag and restarts the tag rotation at 0. Clears the sequencer beats in
             flight, the log, the output buffer, the lane and lost-record counters and the sticky
             flags, and returns the configuration registers to their reset values. Empties the
             capture FIFO on both sides. Stops a running BIST, and a run bit that is still set
             starts no new one. After the release the deskew settings are sent again and the
             framer hunts.
cap_rst_n    Clears the deskew settings and delay lines and empties the capture FIFO on both
             sides. The framer hunts until the configuration registers have sent the deskew
             settings again. Tags, log and counters are kept, and responses lost in the reset
             are later reported as TIMEOUT.
jtag_trst_n  Puts the TAP in Test-Logic-Reset with IDCODE selected and clears the BIST run bit,
             which aborts a running BIST.
============ ===================================================================================

Memory BIST from the chip's pins
--------------------------------

The BIST runs March C- over all 11 SRAMs in the bist mode, with ``test_mode`` and ``scan_en`` at 0, the
core clock at up to 133 MHz and the TAP at up to 20 MHz. The TAP shifts least significant bit first and
its instruction register is 4 bits wide.

#. Reset the TAP with ``jtag_trst_n`` or five TCK cycles with ``jtag_tms`` high.
#. Load BIST_CTRL (4'h2) and shift a 1 into its data register. Update-DR sets the run bit.
#. The BIST starts once every tag is free and no traffic is in the unit. While it waits, the sequencer
   port takes only beats 1 to 3 of a read that has started. ``stat_bist_active`` is 1 and ``seq_ready``
   is 0 while it runs.
#. When it completes, ``stat_bist_active`` falls and ``stat_bist_fail`` is loaded (1 if any memory
   failed). Through the TAP, an Update-DR of SNAPSHOT (4'h4) loads the status within 100 ns, and
   BIST_STATUS (4'h3) then shifts out 16 bits: a fail bit for each memory in [10:0], done in [11],
   running in [12], started in [13] and aborted in [14].
#. Clear the run bit and set it again for another run. Clearing it during a run aborts the BIST.

Fail bit k is store macro ``exp``\ k for k = 0 to 3, ``msk``\ (k-4) for k = 4 to 7 and log macro
``word``\ (k-8) for k = 8 to 10. On the netlist of run signoff-11 the testbench read done 22.2 us after
the run bit, with no memory failed. That time includes the start, the run of 19.3 us at 133 MHz (interface
note, TAP and memory BIST) and the testbench's polling over the TAP, which takes a snapshot and scans
BIST_STATUS after every 40 idle TCK cycles. When the BIST starts, the records in the log are discarded and
counted as lost, and when it ends, the tag window, the rotation and the log restart empty.

Scan from the chip's pins
-------------------------

Every flop outside the TAP is on one of 16 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 10
are clocked by ``core_clk`` and chains 11 to 15 by ``cap_clk``, so no chain crosses a clock. In run
signoff-11 the core chains held 426 to 431 flops and the capture chains 388 to 389, spare flops included.

- Set ``test_mode`` to 1 for the whole test. It forces every clock gate open and bypasses every reset
  synchronizer.
- Set ``scan_en`` to 1 to shift. All three clocks run at up to 25 MHz (40 ns), and the scan pins are
  timed at half of that.
- Keep ``jtag_trst_n`` and ``jtag_tms`` high, so that the TAP, which is off the chains, stays in
  Test-Logic-Reset.
- Drive ``core_rst_n`` and ``cap_rst_n`` as data of their clocks during shift, since ``test_mode``
  bypasses their synchronizers and they reach the flops directly.

Only shift is timed. Capture cycles (``test_mode`` at 1 and ``scan_en`` at 0) have no mode of their
own, so their timing is not checked. The scan shift simulation through every chain passed on the netlist
of run signoff-11, with the four spare flops that releases 1.4 and 1.4.1 use in place.

Timing at hand-off
------------------

.. generated timing: begin

.. table:: Worst slack (ns), extracted parasitics, run signoff-11 (generated)

   ===== =============== ====== =========== ====== ==========
   Mode  Corner          Setup  Setup group Hold   Hold group
   ===== =============== ====== =========== ====== ==========
   func  slow_1p08V_125C +0.970 core_clk    +0.295 cap_clk
   func  fast_1p32V_m40C +1.764 core_clk    +0.090 cap_clk
   shift slow_1p08V_125C +5.537 path delay  +0.295 cap_clk
   shift fast_1p32V_m40C +6.800 path delay  +0.090 cap_clk
   bist  slow_1p08V_125C +0.970 core_clk    +0.295 cap_clk
   bist  fast_1p32V_m40C +1.764 core_clk    +0.090 cap_clk
   ===== =============== ====== =========== ====== ==========

Run signoff-11 ran every sign-off group, with the verdict PASS. The group path delay holds the bounded crossings and reset paths.

.. generated timing: end

The full paths are in ``reports/timing.rpt``.

``make handoff-timing`` reads the handed-off netlist, SPEF and constraints in a fresh timing session, one
mode and corner a session, and compares every endpoint with the sign-off run. Each constraint file counts
its port delays from the register nearest that corner's mean clock arrival, as the sign-off does, so it
holds only with its own corner's Liberty and SPEF. On the views of run signoff-11 every endpoint gave the
sign-off's slack in all three modes at the slow, typical and fast corners (72 worst slacks, every one
0.0 ps off).

The timing views are written with the sign-off timing's choice of arc at cells with conditional arcs
(run 028). With one input transition at every port they agree with flat timing within 5 ps at every
port (``make handoff-timing`` on run signoff-11; worst 2.7 ps, at ``scan_out[0]``). With the signed-off
drivers the view lumps a port's wire, and the wire of the clock pins that time it, on the pin. The check
bounds that only at ports with under 20 fF there, and since release 1.3 no port is under it: the
``core_clk`` pin carries 38.5 fF in the slow view, since the tree's root buffer is a buf_16 115 um from
the pin, ``cap_clk`` carries 118.5 fF and ``jtag_tck`` 20.4 fF. With the drivers the views differ from
flat timing by up to 41.8 ps (``scan_out[11]``, slow). Hold and setup at the ports should therefore be
timed flat at the top. Pulse width and the electrical limits were not compared.

Spare cells and metal-only ECOs
-------------------------------

The block carries 92 spare groups so that a later fix can be made in the metal layers alone. A group
has two flops, two NAND2, two NOR2, two inverters, a MUX2, an AOI21, an OAI21, an XOR2 and a buf_4, and
three tie-low cells and one tie-high of its own. Gate and flop data inputs are tied low, flop resets are
held inactive and outputs are open. Every logic cell has a whole group within 200 um, Manhattan, and
each store channel and the fail-log channel hold three. Each spare flop hangs on an ungated leaf of the
clock whose logic it serves: ``cap_clk`` in the capture strip, ``jtag_tck`` beside the TAP (plain flops
like the TAP's, off the chains) and ``core_clk`` elsewhere. The core and capture spare flops are on the
scan chains. The groups' places and their flops' clock nets are in the spare group table
(``doc/spare_groups.rst``), which ``make check-spares SPARE_TABLE=doc/spare_groups.rst`` wrote from the
routed layout of run signoff-9.

A metal-only ECO is made on the final database as follows:

- Only Metal1 to Metal5 and Via1 to Via4 change. Cells, their places, fill, the base layers, TopVia1,
  TopMetal1 and the clock tree stay as they are.
- A spare gate is used by taking its inputs off its tie net and onto the new nets, and its output onto
  its loads. A spare flop is used in the same way. It keeps its clock and its place on the scan chain,
  and its reset may be moved from the tie-high to the domain's reset net. A used spare leaves the spare
  list.
- A cell that the ECO abandons stays placed. Its inputs are tied on metal to a tie cell of a nearby group
  (eight loads at most on a tie), and it joins the spare list, which ``make check-dead-cells`` reads.
- The ECO's sign-off configuration keeps the same limits, and its [frozen] table keeps ``ports``,
  ``pins``, ``pin_order``, ``outline``, ``placement``, ``clock_tree`` and ``base_layers`` with no
  exception, with TopVia1 and everything above it as frozen layers.

Release 1.4 is the first such ECO. It used groups g37, g76 and g28 (``eco/connections.txt``), and the
reach from a logic cell to the nearest group left whole is now 286.9 um. The cells that it left in those
three groups stay tied and on the spare list, and the nearest whole groups to the configuration decode
and the stop flag are now g03, g53 and g62. Release 1.4.1 used one flop of group g18 (``eco/overflow/connections.txt``),
so 88 groups of 92 are whole, and the reach stays 286.9 um (run signoff-11).
