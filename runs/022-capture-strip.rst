Capture strip and sequencer edge
================================

The plan puts the deskew and FIFO storage of lanes 4k to 4k+3 in the east strip opposite channel k,
with the FIFO pointers and the framer at the strip's south end. In release 1.0 they lay in the west
strip and the west ends of the channels, and the east strip, about a quarter of the core, held almost
nothing (cell positions from the routed DEF of signoff-4):

=========================== ====== ================ ================
Cells                       Count  x (um)           y (um)
=========================== ====== ================ ================
FIFO storage                1,056  185 to 393       1,138 to 1,890
FIFO output register        128    329 to 382       1,138 to 1,867
framer                      138    359 to 596       937 to 1,822
deskew lanes 0 to 15        768    327 to 1,229     949 to 2,094
=========================== ====== ================ ================

Cause
-----

Placement is driven by wire length alone (timing-driven placement is off). Each stored bit ties its
eight FIFO words to the read multiplexer by eight nets, and the multiplexer feeds the output register,
the framer and the compare's beat registers, which in turn tie to the tag window in the west. A lane
pulls the other way with one net per bit from its east-edge pin. The read side outweighed the pins,
so the storage followed the multiplexer west and the deskew registers came to rest in between, at the
channels' mouths. Every lane input then crossed the store channels, whose Metal5 the known risks
already name as short.

Fix
---

``flow/regions.tcl`` holds two placement regions, found by query:

- capture strip, from 20 um east of the store column to the east edge and from the column's south end
  to the top: every register and clock gate behind ``cap_clk``, every FIFO cell, and the logic in front
  of them back to registers, ports and nets of more than 16 pins (2,086 registers and 2,748 logic
  cells, 157,000 um2, 29% of the strip).
- sequencer edge, a 30 um column on the west edge above the log stack: the buffer and edge register of
  each of the 283 sequencer ports.

The ports are now buffered in the floorplan's macro hook (``DONT_BUFFER_PORTS``), so that the lane
buffers join the strip. In the first try (r1) the flow still buffered them at global placement, the
placer kept them out of the region, and they sat at the strip's west edge, 400 um from their pins. The
framer and the tag window are left to the placer.

Results
-------

Global route of each run. Lane length is the global route of the nets from each lane pin to its first
register; channel use is the global route's wire along the channel over its tracks
(``checks/data_flow.py``).

=============================== ================ ================ ================
Item                            signoff-4        r3 (strip)       r4 (and edge)
=============================== ================ ================ ================
overflow after global route     1,122 tracks     312              164
lane input, mean / worst        536 / 1,147 um   176 / 391 um     176 / 412 um
pin to first register, mean     540 um           174 um           173 um
channel 0 Metal3 / Metal5       64% / 41%        55% / 36%        58% / 40%
channel 1 Metal3 / Metal5       73% / 54%        51% / 35%        58% / 39%
channel 2 Metal3 / Metal5       69% / 50%        61% / 44%        59% / 43%
channel 3 Metal3 / Metal5       56% / 35%        33% / 20%        33% / 19%
hold buffers, tree / route      683 / 0          1,030 / 794      785 / 401
hold buffers, routed ECO        721              581              447
=============================== ================ ================ ================

Worst paths at the slow corner in the sign-off's own timing (mode func; r3 and r4 from partial
sign-off runs of slack, clocks and electrical, which passed):

============== ===================================================== ====================================
Clock          signoff-4                                             r3
============== ===================================================== ====================================
core_clk       +0.073 ``record_pending`` to ``u_log.write_tag[5]``   +0.633 ``seq_data[60]`` to its edge register
cap_clk        +1.792 a deskew register to ``scan_out[13]``           +2.275 ``lane_data[58]`` to its deskew register
crossings      +4.506 ``core_rst_n`` to the FIFO write reset          +5.506 FIFO storage to its output register
hold, fast     +0.033                                                +0.096
============== ===================================================== ====================================

With the sequencer column (r4), the sign-off's worst setup path at the slow corner is
``u_window.packet_tag[3]`` to ``u_window.timeout_event`` at +0.486 ns, and the worst hold at the fast
corner +0.076 ns, inside the plan's margins in every mode and corner. IR drop rose to 0.18% on VDD and
0.29% on VSS, since the strip's registers now sit at the ends of the rails. The supply EM check then
failed at one VSS rail end (line model 1.15, solver 1.12), east of the last VSS TopMetal1 strap at the
core's east edge, where the rail runs 43 um from its nearest stack to a dense row of the capture
clock's leaf buffers. Run 025 adds edge straps for it.

Placement now keeps the FIFO's read select, from the read pointer through the empty compare to the
1,024 storage selects along 1.3 mm of the strip, at +0.09 ns with ideal clocks, inside the placement
repair's margin (run 021). The tree's repair closes it.

Not checked: detailed routing congestion by channel (only the global route was measured), and the
picture of r3, which was overwritten by r4's.
