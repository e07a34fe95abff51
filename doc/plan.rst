Cowfish-TCU plan
================

Cowfish-TCU is the transaction compare unit of one tester pin group. Pin electronics outside the block
capture the device's tagged split-transaction memory bus and deliver 16 lanes of deserialized 8-bit
words on a 125 MHz capture clock. The unit deskews the lanes, frames the device's read responses, matches
each response to the read that the pattern sequencer issued, compares every 128-bit beat against the
expected data under its mask, and logs each failure. It is built as one flat hard block, ``cowfish_tcu``,
in IHP SG13G2 at 133 MHz, with about 31,000 cells and 11 SRAM macros as placed.

What is seen at the ports and registers is specified in the interface note. This note derives the sizes,
budgets and floorplan behind it.

Data flow
---------

.. code-block:: text

   lane_data -> lane_deskew -> capture_fifo ==(cap_clk | core_clk)==> response_framer -> tag_window
                                                                                            |
   seq_* -> command_ingress -> expect_store (port A)          expect_store (port B) <-------+
                     |                                               |
                     +-> config_regs                          beat_compare -> fail_log -> fail_*
                                                                     |
                                                                  seq_fail

The capture domain holds the lane deskew and the FIFO's write side. The TAP runs on TCK. Everything else
is in the core domain.

======================= ========== ============================================================ ===========
Unit                    Domain     Job                                                          Cells (est.)
======================= ========== ============================================================ ===========
lane_deskew             capture    per-lane bit slip and 0 to 3 words of delay                  1,900
capture_fifo            both       8 x 128 asynchronous FIFO, Gray pointers, 32-bit slices      2,100
response_framer         core       idle removal, header decode, hunt                            500
command_ingress         core       edge registers, 4-beat queue, registered ready, rotation     1,500
config_regs             both       registers, clamps, deskew hand-off                            700
tag_window              core       TAGS entries, one-cycle check, timeouts, record queue         6,500
expect_store            core       eight 2P macros as four slices                                1,200
beat_compare            core       masked compare, lane fail bits, lane counters                 1,800
fail_log                core       record build, three 1P macros, drain, 64-bit stream           1,500
mbist                   core       March C- over the eleven macros                               2,000
jtag_tap, tap_snapshot  TCK, core  IEEE 1149.1 TAP and its snapshots                             1,000
======================= ========== ============================================================ ===========

The logic adds to about 21,000 cells before scan, hold repair and the clock tree, and about 31,000 as
placed. ``TAGS`` moves about 200 cells and 23 flops a tag. It was set to 48 after the first synthesis.
At 64 tags the logic synthesized to about 27,500 cells and 7,556 registers, which would place well above
31,000, and its 4,957 core-clock scan flops overflowed eleven chains of 450. Header records were cut to
the header's lanes 0 to 3 at the same time, which saved 420 flops. At 48 tags the core clock has 4,589
flops and the capture clock 1,900.

Throughput
----------

The unit compares one 128-bit beat per core cycle. The device bus carries one beat per capture cycle, and
a four-beat response takes a header and four data beats, so the bus carries at most four data beats in
every five capture cycles. That is 0.8 x 125 / 133 = 0.752 data beats a core cycle, which sets the rate
the unit must keep.

A tag is busy from its read's first beat until its fourth data beat has been compared. With TAGS tags
in rotation the sequencer can issue one read every L / TAGS cycles at a device latency of L core cycles.
The bus needs a read every 4 / 0.752 = 5.32 core cycles, so the full rate holds while L stays under
5.32 x TAGS, and the stated cover of four cycles a tag (192 cycles at 48 tags) leaves margin. A tag
is held for the latency plus about six cycles (four data beats, the free cycle and the registered
ready), so the bound is about 5.32 x TAGS - 6, or 249 cycles at 48 tags. The
throughput figure ``compare_rate_pct`` is therefore measured against the bus's capacity, not against the
offered reads, and a run with the device latency well past the cover shows it falling.

Compare pipeline
----------------

========= ========================================================== ==========================
Cycle     Register loaded                                            Place
========= ========================================================== ==========================
0         FIFO output register                                       east strip
1         framer: beat, tag, kind                                    east strip, south end
2         tag entry written; store port B address clocked            band and column
3         expected data and mask at the macro pins; beat aligned     channels
4         lane fail bits of each slice                               channels
5         merged fail, record valid                                  west side of the column
6         transport                                                  west strip
7         ``seq_fail`` output register                               west edge
========= ========================================================== ==========================

The stop-on-fail bound of the requirements is nine core cycles from the FIFO output to the fail flag,
and the pipeline uses seven. Pipelining cannot absorb the bound, so the two spare cycles stay spare.

The tag entry is read, checked and written back in cycle 2. Back-to-back beats of one tag therefore see
the updated count with no forwarding path, while the TAGS timeout compares run on the same registers.
This stage holds the deepest logic of the block: a 48-to-1 select of the entry, a 12-bit subtraction
for the latency, two compares against the class's window and the write-back enable.

Clocks
------

========= =========== ========== ===============================================================
Clock     Port        Period     Contents
========= =========== ========== ===============================================================
core      core_clk    7.518 ns   everything except below
capture   cap_clk     8.0 ns     lane_deskew and the FIFO write side
TCK       jtag_tck    50 ns      TAP controller and its data registers
========= =========== ========== ===============================================================

The three clocks are asynchronous. Setup uncertainty is 225 ps and hold uncertainty 50 ps on every
clock. Each crossing has a written scheme: Gray pointers through synchronizers for the FIFO, the FIFO
words as held data, a toggle handshake for the deskew settings and for the TAP's snapshot request, a
toggle for each dropped FIFO beat, and two-flop synchronizers for levels (BIST run bit, capture reset
seen in the core). The write pointer and the overflow toggle take three stages, one more than the
capture reset's clear, because that reset changes both. Every crossing is bounded by a maximum delay of
7.5 ns, inside the fastest period.

The SRAMs' clock pins are taken from a tree level about 0.6 ns ahead of the flops' leaves. The macros'
clock-to-output is about 5.3 ns at the slow corner, and their read data is registered at the macro pins:

=================================================== ==========
Read path at the slow corner                        ns
=================================================== ==========
period                                              7.518
setup uncertainty                                   -0.225
early macro clock                                   +0.6
clock to output, with 5% derate                     -5.57
register setup and wire                             about -0.4
margin                                              about 1.9
=================================================== ==========

The early clock costs the macros' inputs the same 0.6 ns of setup, which their 5 ns of address slack
covers, and it covers most of their input hold of 0.7 to 1.0 ns at the slow corner. Delay cells for the
rest, on about 1,300 inputs counting the BIST pins, are planned in the channels.

Modes
-----

====== ================================= =====================================================
Mode   Clocks                            Held by case analysis
====== ================================= =====================================================
func   core 7.518, capture 8.0, TCK 50   test_mode = 0, scan_en = 0, BIST select = 0
shift  all three at 40 ns                test_mode = 1, scan_en = 1
bist   as func                           test_mode = 0, scan_en = 0, BIST select = 1
====== ================================= =====================================================

The BIST select is one register in ``mbist``. It reaches every macro's ``*_BIST_EN`` pin through the
buffer instance ``u_mbist/u_bist_sel``, whose output pin the ``func`` and ``bist`` constraints hold.

Port budgets
------------

============== ============ ======================================================================
Interface      Delay        Room inside the block, setup
============== ============ ======================================================================
sequencer      4.9 ns       7.518 - 4.9 - 0.225 = 2.39 ns for the wire, the buffer and a flop
lanes          3.6 ns       8.0 - 3.6 - 0.225 = 4.18 ns into the east edge flops
fail, status   3.0 ns       4.29 ns from the register to the pin
TAP            25 ns        half of TCK; TDO leaves on the falling edge
shift          20 ns        half of the 40 ns scan clock on every port
============== ============ ======================================================================

Every sequencer input enters a flop at the west edge, and ``seq_ready`` and ``seq_fail`` leave from flops
there. Port delays count from the mean clock arrival at the registers, so the port registers sit near
the mean of the tree.

Timing margins
--------------

The flow repairs setup and hold on estimated wires, and sign-off times the extracted ones. We measured
the gap on release 1.0's layout (run signoff-4) for every endpoint within 0.6 ns of the worst, by timing
the same database with the estimate and with the sign-off's extraction:

==================================== ============ ============ ============ =====================
Setup at the slow corner             Median (ns)  Quartile     Worst        Worst endpoint
==================================== ============ ============ ============ =====================
placement estimate, final netlist    -0.03        -0.20        -0.78        an ingress register
global route estimate                -0.26        -0.38        -1.03        ``u_log.write_tag[5]``
==================================== ============ ============ ============ =====================

A negative gap means that sign-off reads less slack than the estimate. At the fast corner the placement
estimate read hold within 0.18 ns of the extraction on 95% of the ends near the worst. The margins follow:

- Every setup repair before routing (placement, after the tree, global route) keeps 0.3 ns in hand,
  which covers the global route's median gap.
- The tree's hold repair keeps 0.1 ns in hand.
- The routed-stage ECO extracts the wires as sign-off does and repairs setup with 0.2 ns and hold with
  0.07 ns in hand. That covers the few ends whose nets detour far past their estimate.
- The closed layout must keep at least 0.15 ns of setup slack and 0.05 ns of hold slack in every mode
  at every corner of the sign-off.

Floorplan
---------

Area at 53% utilization:

============================================== ================
Item                                           Area (um2)
============================================== ================
8 x RM_IHPSG13_2P_256x32 (702.83 x 136.97)     770,130
3 x RM_IHPSG13_1P_256x64 (784.48 x 118.78)     279,540
cells: 6,800 scan flops x 63.5 + 24,000 x 11   about 696,000
total                                          about 1,746,000
core at 53%                                    about 3,294,000
============================================== ================

A 3:2 core with its long side north-south is then about 1,482 x 2,223 um. The plan's first trial is
1,490 x 2,230 um, and the outline is fixed at RTL freeze from the placed area.

- Store column: the eight store macros stand in one column in the middle of the core, four slice pairs
  stacked from the north edge down, slice 0 lowest. In a pair the expected macro faces south (R0) and the
  mask macro faces north (MX) across an 80 um channel, so all 160 read and write pins of a pair face the
  channel. Pairs stand back to back, 15 um apart, with no pins between them. The column is
  4 x (2 x 136.97 + 80) + 3 x 15 = 1,461 um tall and 703 um wide.
- The channel holds that slice's write registers, read registers, hold buffers and compare. Its 80 um
  give about 190 Metal5 tracks at a 0.42 um pitch.
- West strip: the sequencer's port buffers and edge registers stand in a 30 um column along the west
  edge, from the top of the log stack to the core's top. The data and mask pins of slice k sit on the
  west edge opposite channel k, so each channel is fed straight from the west. The tag window and the
  configuration registers fill the strip beside the column.
- East strip: the capture domain and the FIFO's read side, from 20 um east of the column to the east
  edge, with the lanes' pins. Deskew and FIFO storage of lanes 4k to 4k+3 lie opposite channel k. The
  header fields ride lanes 0 to 3, so the FIFO pointers sit at the strip's south end. The framer is left
  to the placer: its control lands at the south end of the column, and its beat register follows the
  lane data into the east ends of the channels.
- Both strips are held by placement regions (``flow/regions.tcl``). Their members are found from the
  netlist: every register and clock gate behind ``cap_clk``, every FIFO cell and the logic in front of
  them, and the buffer and register of each sequencer port. Other cells may still be placed inside.
- South band: the three fail-log macros are stacked in the south-west corner, 3 x 118.78 + 80 + 15 =
  451 um tall: MX against the south edge, an 80 um channel, R0, a 15 um gap, and MX facing north into the
  band. Two log macros side by side would need 1,569 um against a core about 1,490 um wide. The rest of
  the band holds the fail merge, the drain, ``mbist`` and the TAP. The tag window is left to the
  placer, which puts it in the west strip north of the stack, between the ingress column and the log. The south pins,
  ``core_clk`` and ``core_rst_n`` among them, sit east of the stack.

The west edge carries 283 pins on about 2,230 um, or 64 data and mask pins in each pair's 354 um of
height, which is a 5.5 um pitch.

Power grid and supply
---------------------

The peak workload is full-rate compare of random data with every beat and header failing and
``fail_ready`` low, so the log writes in every cycle that the FIFO delivers and wraps. The bus lets the
store and the log see at most 0.94 accesses a core cycle. The power run adds, as macro power, the energy
of the store and log accesses that the bus leaves out, up to one store write, one store read and one log
write in every core cycle.

Peak power was planned at about 110 mW, 72 mW of it in the SRAMs, as an estimate from the typical
Liberty before any layout. The sign-off power run of the peak workload's steady window read 123.6 mW,
75 mW of it in the macros (run signoff-2). It rests on the typical SRAM models, so it is an estimate,
and the grid is sized on it.

============================================ ======================================================
Limit                                        Derivation
============================================ ======================================================
static IR drop at peak power                 2% at 1.25 x peak is 1.6% at the workload's own power
EM limit at peak power x 1.25                70% of the LEF's DC limit halved, which is 35% of it
current per rail at 1.25 x peak              123.6 mW x 1.25 / 1.2 V = 129 mA
current per tap                              129 mA / 5 taps = 26 mA
TopMetal1 at each tap                        13 mA each way / (0.35 x 15 mA/um) = 2.5 um
TopVia1 cuts at each tap                     26 mA / (0.35 x 1.4 mA) = 53 cuts
Via4 cuts at each macro                      about 7 mA / (0.35 x 0.4 mA) = 50 cuts, 60 planned
============================================ ======================================================

The grid has Metal1 rails, Metal5 straps east-west and TopMetal1 straps north-south. TopMetal2 is left
to the chip. Each rail enters at five TopMetal1 taps on the north-south centre line, evenly spaced, and
these taps are the block's supply pins. The Metal5 mesh runs on over the macros and joins their Metal4
supply stripes at every crossing. Each macro's own supply joins its stripes, so the store column also
carries current east-west, and it hands 10 to 13 mA a rail to the west strip at its west edge.

TopMetal1 straps are 20 um wide every 75 um, a pair straddling the centre line, so every Metal5 crossing
gets 23 TopVia1 cuts. The Metal1 rails run parallel to the Metal5 straps and never cross them, so they
reach the grid only through the via stacks under the TopMetal1 straps. Between two straps of a net a
rail therefore lies in parallel with the Metal5 straps and takes its share of any current that passes.
Each tap is 68 um long, three plan pitches of Metal5, so that it lands on at least three crossings of
its net.

The Metal5 mesh is sized from two maps of the first signed-off layout (run 018). The first is the
current that crosses a north-south cut at each distance from the centre line, at 1.25 x peak:

================= ================= ================= ===================
Distance (um)     Metal5 (mA)       Metal1 (mA)       Worst strap (mA)
================= ================= ================= ===================
15 to 60          12 to 39          0.7 to 2.3        0.36 to 1.39
75 to 105         2 to 19           0.4 to 1.5        0.08 to 0.40
120 to 300        0.4 to 3.9        0.2 to 1.3        under 0.15
================= ================= ================= ===================

The second is the Metal5 signal demand of global routing, as a share of the layer's tracks. It is under
10% over the macros, at most 32% in the west strip beside the macro rows, and under 15% east of the
store column. The channels between the slice pairs use 37% to 63% near the centre line and up to 95% at
their west mouths, and the band north of the fail-log stack up to 61%.

With one strap of a net every 22.68 um, the three rails of that net (0.44 um at 0.135 ohm/sq) against
the strap (1.38 um at 0.103 ohm/sq) take about 40% of the current between two TopMetal1 straps, and
a rail has half the DC limit of Metal5. The current near the taps then overloads both. A strap in every
slot between two rails (1.38 um every 7.56 um, 18% of the area a rail) brings the rails' share down to
about 20%. The mesh is therefore drawn in every slot where signals need little Metal5, and at the
plan's 22.68 um (6%) elsewhere:

================================================================ ==============================
Region                                                           Metal5 a rail
================================================================ ==============================
rows of the macros, across the core                              every slot, 18%
between the TopMetal1 straps of the net within 110 um of the     every slot, 18%
centre line (about 170 um wide), except in the fail-log channel
east of the store column, from its first TopMetal1 strap on      every slot, 18%
channels, their mouths, the fail-log channel and the bands       every third slot, 6%
================================================================ ==============================

A strap that is cut back ends at the far edge of a TopMetal1 strap of its net, so that it is fed at
both ends. The channels keep the plan's mesh except near the centre line, where the taps' current must
pass. The fail-log channel keeps it there too, because its only mouth lies on the centre line and every
net of the channel leaves through it. We tried the mesh on a fixed placement before the flow took it
(run 018). A uniform 7.56 um pitch had passed the EM target at 37% of Metal5 and lost the layout's
slack (run 016).

The block's IR limit is its share of the chip's. The chip top adds its own drop from the pads to these
taps.

Clock tree
----------

The core clock enters on the south edge and its tree is rooted near the middle of the core. The tree is
built from buf_4 and larger buffers with its skew bounded to 0.3 ns, and timing repair leaves it as it
is. The store macros block Metal1 to Metal4 and Metal5 runs east-west, so no wire crosses a macro
north-south. The tree builder's estimate draws such nets straight across, and the router takes them
round the end of the column. No tree net therefore keeps a load on the far side of a macro from its
driver: the hook after the tree hangs the load on a branch of its own side, or moves the driver beside
the macros. Every clock net above the leaf drivers is routed on a double-width, double-spacing rule, and the
routed-stage ECO routes again any trunk that the router tapers. The macros are clocked from a level about
0.6 ns ahead of the flops' leaves. The leaves of the sequencer input registers are hung so that their
clock comes near the mean arrival at the fast corner, where the hold of the inputs is judged.

The core reset leaves its synchronizer as a buffer tree of its own, eight loads a net, built right
after global placement and before design repair. Design repair may still add buffers to it where a
net breaks the slew limit.

Test
----

All flops outside the TAP are scan flops, on 16 chains of at most 450 flops, each chain in one clock
domain, so no lockup latches are needed. Chains are stitched by location after global placement, with
scan ports on the south edge. ``test_mode`` forces every clock gate on and bypasses every reset
synchronizer. No chain ends on a synchronizer's first stage. The TAP controls the memory BIST and stays
off the chains. Scan and BIST are both simulated on the final netlist.

Spare cells
-----------

Spare cell groups let a later fix be made in the metal layers alone. A group holds two flops, two
NAND2, two NOR2, two inverters, a MUX2, an AOI21, an OAI21, an XOR2 and a buf_4 for a long wire, with
three tie-low cells and one tie-high of its own. Gate and flop data inputs are tied low and flop resets
held inactive, with at most eight loads on a tie, the flow's tie fanout. Outputs are left open. A group
stands in two abutting rows, 37.44 x 7.56 um, flops and two ties below and the gates above. Spares are
not part of the design's size, and the cell counts give them apart.

Every logic cell must have a whole group within 200 um, Manhattan: within 200 um of the centre of every
cell of the group. The number of groups follows from a covering of the rows, worked out once the rows
are cut (``flow/spare_sites.tcl``):

- The rows are judged in bins of 20 sites by 2 rows (9.6 x 7.56 um). A group covers a bin when its
  centre lies within 171.3 um of every point in it: 200 um less half the bin (8.58 um), the farthest cell
  centre of the group from its own centre (19.65 um) and one site for snapping (0.48 um).
- Each store channel and the fail-log channel first get groups of their own, evenly along the channel.
  A channel is 80 um high and 702.83 um (store) or 784.48 um (log) long. A group at its centre line
  covers about 2 x (171.3 - 40) = 263 um of its length, so three are placed in each.
- The rest are taken greedily: the candidate site that covers the most open bins, until none is open.
  A candidate stands on two whole rows, clear of the hard blockages and of the sequencer edge column.

The first estimate of about 60 groups took each group's reach as the full 200 um. The bins and the
group's own width take 29 um of it, and the narrow west strip and the channels give a group less open
row to cover, so the covering takes more.

The sites are held by hard placement blockages through global placement, so that the dense rows around
the log pointers and the configuration decode cannot push the groups out. Right after the tie sharing
and before the scan stitch, the groups are placed into the sites and locked. Each spare flop's clock
pin is connected to its clock port's net when the flop is created, so the tree builder hangs it on an
ungated leaf of that clock: the capture clock for groups in the capture strip, TCK for the group nearest
the TAP's flops, and the core clock for the rest. Core and capture spare flops are scan flops and join
their domain's chains like any other flop. The TCK flops are plain flops like the TAP's, off the chains.
Spare gates and ties are held from every change after the stitch. Spare flops are held only around
each timing repair, since the tree builder must connect them.

The flow removes every cell whose outputs reach no load, after placement repair, after the tree's own
repair and in the routed-stage ECO (``flow/dead_cells.tcl``). Spares, ties and cells without outputs
(fill, decap, antenna diodes) stay. ``make check-dead-cells`` finds such cells on the routed DEF, with
the spare list as its exemptions, and ``make check-spares`` checks the groups, their reach, the
channels and the spare flops' clocks.

Release 1.4: STATUS records without stop
----------------------------------------

Release 1.4 adds CTRL[4] ``status_no_stop`` as a metal-only ECO on release 1.3 (commit bc90c3e, run
signoff-9), the first use of the spare groups. The RTL, model and testbench change as patches in
``eco/``, which make applies to a copy, so that main's sources still build release 1.3.

The ECO starts only from the taped-out database. ``make eco-start`` compares the rebuilt release 1.3
DEF with the checksum of signoff-9's DEF in ``eco/start.sha256`` and stops on any other, and the ECO
stage runs it first.

Cut points
~~~~~~~~~~

The points were read from the 1.3 netlist. Release 1.3 sets ``seq_fail`` from an a22oi (``_30983_``)
whose inputs are ``transport_fail`` and ``stop_on_fail``, ``seq_fail`` and the inverse of
``clear_fail``. ``stop_on_fail`` is loaded through an a22oi mux whose select is the CTRL write decode
``_12106_``. The header record's kind and valid, ``protocol_valid``, ``timeout_event`` and the FIFO's
overflow are each a register output.

============================ ================ =================================================
Function                     Group            Cells
============================ ================ =================================================
CTRL[4] and its load mux     g37              flop0, inv0, nand0, o21ai
STATUS header record         g76              nand0, nand1, nor0
no other record event        g76, g28         nor1 (g76), nor0 and nand0 (g28)
first stage                  g76              mux (tie-low when another event), flop0
second stage                 g28              mux (tie-low on ``beat_fail``), flop0
stop_on_fail at the gate     g28              inv1, a21oi into ``_30983_`` pin A2
============================ ================ =================================================

The a21oi gives ``stop_on_fail && !(status_transport && status_no_stop)`` in place of
``stop_on_fail`` at the a22oi, so both CTRL bits are read at the ``seq_fail`` edge and the miscompare
path through ``transport_fail`` is untouched. g37's mux output and g28's first inverter output lie under
other nets' Metal2 and have no access point once those nets are held, so the register's mux is an
o21ai with an inverter and a nand2, and g28's second inverter is used. ``eco/connections.txt`` lists
every pin that moves.

Each used flop keeps its clock, place and chain position, and its reset goes to the nearest net of the
synchronized core reset's tree (by the nearest pin) that has seven loads or fewer in release 1.3:
``core_reset_2_8`` for g37 (4 loads) and ``core_reset_2_13`` for g76 and g28 (6 loads, 8 after). The
ECO abandons no cell.

Routing
~~~~~~~

The router moves untouched neighbours and clock trunks when it reroutes a few nets on a routed
database. So ``eco/metal.tcl`` destroys the wires of the 40 nets that the patch touches and, in a
scratch copy, turns every other signal net into special wiring, shape by shape. Global and detailed
routing then see them as fixed shapes and route only the 40 nets, and ``eco/splice.py`` puts those
routes into the patched DEF. Fill, taps and every other wire stay as released. Timing, slew and
antenna problems of the new wiring would be fixed by routing or by spare buffers and inverters, never
by a new cell.

Release 1.5: clock, reset and port inputs for the hand-off
-----------------------------------------------------------

Release 1.5 is laid out again from the RTL, with release 1.4's CTRL[4] ``status_no_stop`` in the source
and the clock, reset and port inputs rebuilt so that the timing views bound every port. Ports, pin
sides and order, clocks, modes, port budgets, the outline, the floorplan and the grid are those of 1.4.

Port cells
~~~~~~~~~~

The timing views lump a port's wire on its pin. Every input now drives one buf_4 and every output is
driven by one buf_4, set at the core's edge in front of its pin after global placement and held
(``flow/port_cells.tcl``). Repair buffers the wire behind it. A port cell joins the placement region
around its spot, since legalization keeps every other cell out of a region. The cells are locked
before the clock tree is built, and the stage logs the farthest of them from its pin.

Each clock port drives one buf_8 at the core's edge in front of its pin, and the tree builder's own
root hangs on it by a trunk on the double rule (``flow/cts_after.tcl``). A buf_16 there would put 16 fF
on the pin. The south pins stand 15.12 um from the first row, so no cell can sit within 10 um of
``core_clk`` or ``jtag_tck``.

Clock tree
~~~~~~~~~~

- Each SRAM's clock buffer hangs on the tree net whose arrival brings it nearest 0.6 ns ahead of the
  flops' mean at the slow corner, as before. A source more than 150 um away feeds the branch through a
  buf_8 of its own beside the source cell, and no source may take a branch that moves the arrival at
  its other sinks by more than 20 ps (design review H2). The stage logs each branch with its source,
  distance and that shift.
- The placement estimate prices a branch as a plain net, while it is routed on the trunk rule, so a
  branch through its own buffer aims 0.1 ns later than a direct one.
- A clock gate more than 500 um from the tree cell that drives it gets a buf_16 of its own beside that
  cell, hung where the gate keeps its planned arrival. On layout r2 of run 035 one such gate put 0.51 pF on a
  buf_16 and made 36 flops behind its other branch up to 0.35 ns late.

Reset trees
~~~~~~~~~~~

The core and capture resets are both built as planned trees after global placement
(``flow/reset_tree.tcl``), leaves of buf_4 with seven loads at most, then buf_8 and buf_16 levels, so
every load sits at one depth. Loads in different gaps of a macro stack never share a leaf or its
parent, and a buffer above them that drives several gaps stands beside the stack. The synchronizer,
its scan bypass and every cell between them and the tree move to the tree's centre beside a buf_16 top
buffer. The tree, and the nets from the synchronizer to it, are held through every repair. Other
loads on those nets, such as the scan path from the synchronizer, get a buffer of their own.
