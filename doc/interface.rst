Cowfish-TCU interface
=====================

Cowfish-TCU takes the device's read responses from 16 deserialized lanes, matches each response to the
read that the pattern sequencer issued, compares every 128-bit data beat against the expected data under
its mask, and logs each failure. This note gives what is seen at the ports and in the registers, fully
enough to verify the unit from. Sizes, floorplan and budgets are derived in the plan.

The parameter ``TAGS`` is the number of tags in the window (48 to 64). Everything below is written for the
value that the top level sets.

Ports
-----

All ports are single-ended digital. Times are in core cycles unless a unit is given.

==================== ==== ===== ========== ===================================================
Port                 Dir  Width Clock      Use
==================== ==== ===== ========== ===================================================
core_clk             in   1     --         core clock, 133 MHz (7.518 ns)
core_rst_n           in   1     async      core reset, active low
cap_clk              in   1     --         capture clock, 125 MHz (8.0 ns)
cap_rst_n            in   1     async      capture reset, active low
lane_data            in   128   cap_clk    lane i on bits 8i+7 to 8i
seq_valid            in   1     core_clk   sequencer beat valid
seq_ready            out  1     core_clk   sequencer beat ready, from a register
seq_data             in   128   core_clk   expected data, or a configuration value
seq_mask             in   128   core_clk   compare mask, a set bit is compared
seq_side             in   24    core_clk   sideband
seq_fail             out  1     core_clk   stop-on-fail flag, from a register
fail_valid           out  1     core_clk   fail stream word valid, from a register
fail_ready           in   1     core_clk   fail stream word ready
fail_data            out  64    core_clk   fail stream word, from a register
stat_busy            out  1     core_clk   a tag or a sequencer beat is outstanding
stat_fail            out  1     core_clk   sticky: a fail was detected
stat_fifo_overflow   out  1     core_clk   sticky: the capture FIFO overflowed
stat_log_lost        out  1     core_clk   sticky: a fail record was lost
stat_bist_active     out  1     core_clk   memory BIST owns the memories
stat_bist_fail       out  1     core_clk   the last completed memory BIST failed
jtag_tck             in   1     --         test clock, up to 20 MHz
jtag_tms             in   1     jtag_tck   TAP mode select
jtag_tdi             in   1     jtag_tck   TAP data in
jtag_tdo             out  1     jtag_tck   TAP data out, changes on the falling edge
jtag_trst_n          in   1     async      TAP reset, active low
test_mode            in   1     static     1 in scan test, 0 in functional use and BIST
scan_en              in   1     static     scan shift enable
scan_in              in   16    core_clk   scan chain inputs
scan_out             out  16    core_clk   scan chain outputs
==================== ==== ===== ========== ===================================================

Every status output and ``seq_fail`` comes from a core-domain register. Sticky flags are cleared by a
configuration write of ``CTRL.clear_fail`` and by the core reset.

``stat_busy`` is 1 while any tag is not free, one cycle late. Every sequencer transfer, a CONFIG beat or a
beat of a refused packet too, also sets it for one cycle from the first edge after the transfer edge, and a
refused first beat sets it for two. ``stat_bist_active`` is 1 while a BIST owns the memories, one cycle
late. ``stat_bist_fail`` is loaded when a BIST completes (1 if any memory failed), cleared when the next
BIST starts and by the core reset, and is not changed by an aborted BIST.

Sequencer port
--------------

A transfer takes place on each rising edge of ``core_clk`` at which ``seq_valid`` and ``seq_ready`` are both
1. ``seq_ready`` is a register output and depends only on the unit's state before the cycle, so a
sequencer may hold ``seq_valid`` high and present the next beat in the cycle after each transfer.

Transfers form packets. The first transfer after the core reset ends is the first beat of a packet. Its
sideband selects the packet kind, and the kind sets the packet's length.

========== ====== ====== ================================================================
Opcode     Value  Beats  Meaning
========== ====== ====== ================================================================
READ       4'h1   4      a read; expected data and mask for beats 0 to 3 of one tag
CONFIG     4'h2   1      a configuration register write
others            1      refused with a PROTOCOL record, no other effect
========== ====== ====== ================================================================

Sideband of the first beat of a packet:

======== ========== ===========================================================
Bits     Field      Meaning
======== ========== ===========================================================
23:20    opcode     see above
19:9     --         reserved, ignored
8:6      class      READ: latency window class, 0 to 7
5:0      tag        READ: tag
8        --         CONFIG: ignored
7:0      address    CONFIG: register address (overlaps class and tag)
======== ========== ===========================================================

The sideband of beats 1 to 3 of a READ is ignored. Beat b of a READ carries the expected data of the
response's data beat b in ``seq_data`` and its mask in ``seq_mask``. A CONFIG beat carries the register
value in ``seq_data``; its ``seq_mask`` is ignored.

Tag rotation
~~~~~~~~~~~~

Reads must use their tags in rotation: 0, 1, ..., TAGS-1, 0, and so on. The unit keeps the next tag of the
rotation, which is 0 after the core reset and after a BIST ends. A READ whose tag equals the next tag is
taken. Its four beats are written into the expected-data store, the rotation moves on by one, and the tag
is armed when its fourth beat has been written. A READ whose tag is not the next tag, or is TAGS or above,
is refused. It gives one PROTOCOL record, its four beats are dropped, and the rotation stays where it was.

``seq_ready`` looks one read ahead. While the next beat to be transferred can be the first beat of a
packet, ``seq_ready`` is 1 only if the next tag of the rotation is free. Beats 1 to 3 of a read whose
first beat was transferred, accepted or refused, are always taken, also while the next tag is busy. In
that case ``seq_ready`` is 1 for one cycle and 0 in the next, until the unit has seen whether the beat was
transferred. Because of this rule a header is never accepted for a tag that is still in use, and a started
read is never stalled behind a tag that is waiting for a lost response. The rule cannot tell a READ from a
CONFIG before the transfer, so a CONFIG beat also waits while the next tag is busy.

``seq_ready`` is also 0:

- while the core reset is asserted and in the first cycle after it ends,
- while a memory BIST is requested or running, except for beats 1 to 3 of a read whose first beat was
  transferred, accepted or refused. The run bit changes at the rising TCK edge that leaves Update-DR, and
  ``seq_ready`` is 0 for first beats from the fourth rising ``core_clk`` edge after that TCK edge (the
  fifth if the synchronizer resolves late). A header transferred at or before that edge makes the BIST
  wait for its read. A waiting request that is withdrawn releases ``seq_ready`` after as many edges.

A read's stamp is the core cycle in which its first beat is transferred. The sequencer must send beats 1
to 3 of a read within 1,000 cycles of the first beat, or the read's age is not defined.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A CONFIG beat writes the register at its address with bits of ``seq_data``. Bits outside the fields listed
below are ignored, and a write to an address that is not listed has no effect. The register is loaded at
the first rising edge of ``core_clk`` after the transfer edge and holds the new value from that edge. A
CTRL action clears its flags and counters one edge later, at the second edge, and the timeout in use
follows by the fourth edge. A response header that is checked between the first and the fourth edge can
see the old or the new value.

========= =========== =========== ===================================================================
Address   Name        Reset       Fields
========= =========== =========== ===================================================================
8'h00     CTRL        0           [0] stop_on_fail: read/write.
                                  [1] clear_counters: writing 1 clears the lane error counters and
                                  the lost-record counter; reads as 0.
                                  [2] clear_fail: writing 1 clears ``seq_fail``, ``stat_fail``,
                                  ``stat_fifo_overflow`` and ``stat_log_lost``; reads as 0.
                                  [3] keep_first: read/write. 1 discards a record that finds the
                                  log full, 0 lets it overwrite the oldest record.
                                  [4] status_no_stop: read/write, from release 1.4. 1 keeps STATUS
                                  records from setting ``seq_fail``.
8'h01     TIMEOUT     1023        [11:0] response timeout in core cycles
8'h08+w   WIN0..WIN7  min 0,      [11:0] minimum latency of window w, [27:16] maximum latency of
                      max 1000    window w, both in core cycles
8'h10     DESKEW      0           lane i: [8i+2:8i] bit slip 0 to 7, [8i+5:8i+4] word delay 0 to 3
========= =========== =========== ===================================================================

Clamps:

- A window maximum above 4024 is taken as 4024.
- The timeout in use is the written TIMEOUT, raised to 8 above the largest window maximum where it is
  lower, and limited to 4032. The limit keeps every timeout well inside the 4,096-cycle range of the
  12-bit age. A window minimum above its maximum makes every response of that class EARLY or LATE.

A clear action and an event that sets the same counter or flag in the same cycle: the event wins for the
sticky flags, and the clear wins for the counters.

Device bus
----------

The device sends one 128-bit beat each capture cycle. After deskew, lane i carries bits 8i+7 to 8i of the
beat. A beat is an idle beat, a header or a data beat.

=========== =============== ===============================================================
Lane        Header field    Meaning
=========== =============== ===============================================================
0           code            8'hB5 starts a header; 8'h5A in an idle beat
1           tag             [5:0] tag, [7:6] zero
2           count           [2:0] data beats that follow, 1 to 4; [7:3] zero
3           status          device status, 0 is good
4 to 15     --              zero
=========== =============== ===============================================================

An idle beat carries 8'h5A on every lane. A header is followed by exactly ``count`` data beats, with no
idle between them. The data beats of a packet continue from the beats already received for that tag, so
a read's four data beats can come in one packet or in several. The unit looks only at lane 0 of an idle
beat and at lanes 0 to 3 of a header.

Lane deskew
~~~~~~~~~~~

Each lane has a bit slip ``s`` and a word delay ``d`` from the DESKEW register. Let ``L[n]`` be the lane's
word in capture cycle n (bit 0 is the earliest bit on the wire). The slipped word is
``S[n] = ({L[n], L[n-1]} >> s)[7:0]``, and the deskewed word is ``S[n-d]``. The deskewed words of all 16
lanes form one beat, which is written into the capture FIFO in every capture cycle. The core side reads a
beat from the FIFO in every core cycle in which it holds one, so the FIFO can overflow only while
``core_clk`` runs slower than ``cap_clk``, never at the rated clocks. A beat that finds it full is dropped.

Framing
~~~~~~~

The framer reads the FIFO in the core domain and is in one of three states. It tells an idle beat by
lane 0 alone, so in hunt a data beat with 8'h5A in lane 0 also counts as idle.

- Hunt: every beat is dropped. The framer leaves hunt after an idle beat has passed, and only once the
  capture domain has applied the current deskew settings.
- Header: an idle beat is dropped. A beat with code 8'hB5 is a header. A count of 0 or above 4 gives a
  FRAMING record and returns to hunt. Any other code gives a FRAMING record and returns to hunt.
- Data: the next ``count`` beats are the packet's data beats, whatever they hold.

The framer enters hunt at the end of the core reset, when the capture reset is seen in the core domain,
when a DESKEW write takes effect, after a FRAMING record, after a FIFO overflow, and when a BIST ends or
is aborted. Beats dropped in hunt give no record. A response that is lost so is later reported as a
TIMEOUT.

Latency is counted from a read's stamp to the core cycle in which its header is loaded into the FIFO
output register. From ``lane_data`` to that register a beat spends two capture cycles in the deskew, its
word delay, one FIFO write and three to four core cycles of pointer synchronization.

Response checks
---------------

Each tag has an entry with a state, a stamp, the window class and a count of data beats received. The
states are free, loading (command beats being written), armed, draining (the fourth data beat is being
read from the store) and timed out. The age of an entry is the current core cycle minus its stamp, modulo
4,096. Every header and the timeouts use one time base, taken at the header's check stage.

Header of a packet with tag t and count n, checked in this order; the first that applies decides:

=============================================== ============ =========================================
Condition                                       Record       Effect on the entry and the data beats
=============================================== ============ =========================================
t is TAGS or above                              UNEXPECTED   beats dropped
entry free, loading or draining                 UNEXPECTED   no change, beats dropped
entry timed out, received + n above 4           OVERRUN      no change, beats dropped
entry timed out                                 LATE         beats counted, not compared
entry armed, received + n above 4               OVERRUN      no change, beats dropped
entry armed, latency below the window minimum   EARLY        beats compared and counted
entry armed, latency above the window maximum   LATE         beats compared and counted
entry armed, status not 0                       STATUS       beats compared and counted
entry armed                                     none         beats compared and counted
=============================================== ============ =========================================

Each header gives at most one record. A compared data beat reads the expected data and mask of beat
``received`` of its tag, and ``received`` then increases by one. The entry's check and update take one
cycle, so a packet that follows back to back sees the updated count. When ``received`` reaches 4 on an
armed entry, the entry becomes draining and is free in the next cycle.

Beats are matched to the stored rows by count alone. When a packet of a read is dropped (UNEXPECTED,
OVERRUN or hunt), the read's later packets are compared against the rows that follow its count, so they
can give MISCOMPARE, and the read ends in TIMEOUT because it never reaches four beats. A response
header that is checked before the read's fourth command beat has been written gives UNEXPECTED.

Timeouts
~~~~~~~~

An armed entry times out in the first cycle in which its age is at or above the timeout in use, unless a
packet of its tag is in progress. A packet is in progress from a header whose beats are counted until its
last data beat has been checked, or until the framer enters hunt. UNEXPECTED and OVERRUN headers start no
packet. A header or a data beat under check wins over both timeouts of its entry in that cycle. When a
header and a timeout meet on one entry in one cycle, the header wins. A timed-out entry gives one TIMEOUT
record, takes a new stamp, and keeps its count. The record carries the count when it is selected for the
log, so beats of late packets that arrive before then are included. It becomes free when its TIMEOUT
record has been selected and either its count has reached 4 or its new age has reached the timeout again
with no packet of its tag in progress. Until then the rotation cannot pass its tag.

The device must have sent every packet of a read before the read's tag can be freed, which is at the
earliest twice the timeout after its stamp. A packet of an old read that comes later gives UNEXPECTED
while the tag is free or loading, and is compared against the next read of that tag once that read is
armed.

Fail records
------------

A record is three 64-bit words.

======= ======== =====================================================================
Word    Bits     Field
======= ======== =====================================================================
0       63:60    start code 4'hA
0       59:56    kind
0       55:50    tag
0       49:48    data beat index (MISCOMPARE), else 0
0       47:32    lane fail bits (MISCOMPARE), else 0
0       31:0     core cycles from the end of the core reset to the start of the cycle in which
                 the record was selected for the log
1       63:0     see below
2       63:0     see below
======= ======== =====================================================================

============== ====== ===================================================== ==============================
Kind           Code   Word 1 and word 2                                     Tag field
============== ====== ===================================================== ==============================
MISCOMPARE     1      received data bits 63:0 and 127:64                    packet's tag
EARLY          2      header lanes 0 to 3 in bits 31:0; 0                   header's tag
LATE           3      header lanes 0 to 3 in bits 31:0; 0                   header's tag
TIMEOUT        4      count of data beats received in bits 2:0; 0           entry's tag
UNEXPECTED     5      header lanes 0 to 3 in bits 31:0; 0                   header's tag bits
OVERRUN        6      header lanes 0 to 3 in bits 31:0; 0                   header's tag
STATUS         7      header lanes 0 to 3 in bits 31:0; 0                   header's tag
FRAMING        8      beat lanes 0 to 3 in bits 31:0; 0                     lane 1 bits 5:0
PROTOCOL       9      sideband in bits 23:0; next tag of the rotation in    sideband bits 5:0
                      bits 5:0
FIFO_OVERFLOW  10     0; 0                                                  0
============== ====== ===================================================== ==============================

A header carries nothing beyond lanes 0 to 3, so header records keep only those lanes, and every other
bit of words 1 and 2 is 0.

A data beat miscompares when any bit of ``(received ^ expected) & mask`` is 1. Lane fail bit i is the OR
of that value over bits 8i+7 to 8i.

Log and fail stream
~~~~~~~~~~~~~~~~~~~

The log holds 256 records. At most one record is selected for the log in a cycle, in this order of
priority: MISCOMPARE, header records (EARLY, LATE, UNEXPECTED, OVERRUN, STATUS and FRAMING, in arrival
order), PROTOCOL, FIFO_OVERFLOW, TIMEOUT (the lowest tag first). A record is written into the log in the
cycle after the one in which it is selected, except across a BIST start (below). The log has a single
port, so a drain read uses a cycle in which no record is written. A PROTOCOL record that finds the
previous one still waiting is lost and counted. A FIFO overflow that finds the previous one still waiting
adds no record.

No header record is lost, because the header queue never holds more than two records:

- A header record and a MISCOMPARE record both reach the record select four core cycles after their beat
  is loaded into the FIFO output register. Two records that met there would come from one beat, which is
  either a header or a data beat, so they never meet. While the log is in use a header record is therefore
  selected in the cycle in which it arrives, and the queue holds at most that one record.
- A BIST start takes the log only when every tag is free and no data beat is being compared, so no
  MISCOMPARE record follows, and the framer drops every beat from the start on. Only the header records of
  the beats loaded in the four cycles before the start can still arrive, and at most two of those beats
  give one, because a header is followed by a data beat and a FRAMING record by the hunt. These records,
  at most two, wait in the queue behind the record in the write register, if there is one. After the BIST
  the write register's record is written first and keeps the time of the cycle in which it was selected,
  before the start. The queued records follow in arrival order, one a cycle, with the time at which they
  are selected, in the first cycles after ``stat_bist_active`` falls. At most three records detected
  before a start are therefore written after it, ahead of any later record.

A record that is to be written while the log holds 256 records counts one lost record and sets
``stat_log_lost``. What is lost depends on ``CTRL.keep_first``, which is read in the cycle in which the
record is to be written:

- keep_first 0: the record is written over the oldest record, which is lost.
- keep_first 1: the record is discarded. It is not written, and the records in the log keep their order.
  It makes way for the next record as a written record would, so record selection and priority are
  unchanged. A discarded record takes no cycle of the log, so a drain read can use that cycle.

A CTRL beat transferred at edge E loads keep_first at the next edge. Outside a BIST, a record selected
in a cycle that began before E therefore follows the old value, and a record selected from E on follows
the new one. The first record after a drain read has taken a full log down to 255 records is written and
fills the log again.

The fail stream sends each record as three words, word 0 first, on ``fail_data``. A word moves on each
rising edge at which ``fail_valid`` and ``fail_ready`` are both 1. ``fail_valid`` stays 1 and the word stays
unchanged until it moves. The unit holds up to two drained records in its output buffer. The first word
after the core reset ends is a word 0.

The stream moves one word a cycle and a record is three words, so the log drains at most one record
every three core cycles (44.3 million records a second). Under the heaviest load every beat that leaves
the capture FIFO gives a record. The FIFO output holds a beat in about 15 of every 16 core cycles (the
ratio of the clock periods), and where the cycle without a record falls depends on the phase of the two
clocks. With keep_first 0 every cycle with a record is a write cycle, and a drain read takes only the
cycles without one. With keep_first 1 and ``fail_ready`` held at 1, the first 256 records of the
burst fill the log, and from then on the log drains one record every three core cycles. Each drain read
takes the cycle of a discarded record and frees one slot, which the next record takes, so of every three
records one is written and two are lost and counted. The stream delivers the first 256 records of the
burst in order, then the records that found a freed slot, in the order in which they were selected for
the log. A PROTOCOL, FIFO_OVERFLOW or TIMEOUT record waits for a cycle without a MISCOMPARE or header
record, so it can follow records detected after it.

Stop-on-fail
~~~~~~~~~~~~

``seq_fail`` is set by any record that is detected while ``CTRL.stop_on_fail`` is 1 and stays set until a
``clear_fail`` write or the core reset. While ``stop_on_fail`` is 0 no record sets it, and clearing
``stop_on_fail`` does not clear it. For a miscompared data beat
``seq_fail`` is 1 no more than nine core cycles after the beat leaves the capture FIFO. ``stat_fail`` is
set by every record, whatever ``stop_on_fail`` holds. Both are set when the record is detected, also
when the record is later lost, and by every FIFO overflow, also one that adds no record. ``stat_log_lost`` is set by every lost record, including those that a BIST
start discards.

While ``CTRL.status_no_stop`` is 1, a STATUS record does not set ``seq_fail``. It is still detected,
logged or lost as any other record, sets ``stat_fail`` and ``stat_log_lost`` as any other record and is
drained as any other record. Every other record kind sets ``seq_fail`` as above, whatever
``status_no_stop`` holds. A STATUS record detected in the same cycle as another record, or as a
miscompared data beat, sets ``seq_fail`` through the other record. ``stop_on_fail`` and
``status_no_stop`` are read in one cycle, the one that ends at the edge at which the record would set
``seq_fail``, so a CTRL write that changes both takes effect for a record at once, never one bit before
the other. With ``status_no_stop`` at 0 the unit behaves as release 1.3.

Lane error counters
~~~~~~~~~~~~~~~~~~~

Each lane has a 16-bit counter of compared data beats whose lane fail bit is 1. The counters stop at
65,535. The lost-record counter is 16 bits and stops at 65,535 too. The TAP reads them.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. A
reset ends at the second rising edge of its own clock after its pin rises, when its synchronizer releases
(the third if the pin rises close to an edge). Hold each reset low for at least four cycles of its own
clock and of the core clock.

============ ===================================================================================
Reset        Effect
============ ===================================================================================
core_rst_n   Every tag becomes free, the rotation restarts at tag 0, the sequencer beats in
             flight, the log, the output buffer, the lane counters, the lost-record counter and
             the sticky flags are cleared, and the configuration registers take their reset
             values. The capture FIFO is emptied on both sides. A running BIST stops. A BIST run
             bit that is 1 at the first core edge after the reset ends, whether it was set
             before, during or just after the reset, is not taken as a request and must be
             cleared and set again. ``seq_ready`` and ``fail_valid`` are 0 until the reset has
             ended. The deskew settings are then sent again and the framer hunts.
cap_rst_n    The deskew settings and delay lines in the capture domain and the capture FIFO on
             both sides are cleared. The framer enters hunt. The configuration registers send the
             deskew settings again after the reset ends, and the framer leaves hunt only after
             they are applied. Tags, log and counters are kept; responses lost in the reset time out.
jtag_trst_n  The TAP goes to Test-Logic-Reset and selects IDCODE. Its BIST run bit is cleared, which
             aborts a running BIST.
============ ===================================================================================

No port accepts a transfer while the logic behind it is in reset. The core side of the FIFO and the
framer take the capture reset as a synchronous clear in the core domain, and the FIFO's write pointer
and overflow toggle reach the core domain one stage later than that clear.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 in its controller, its 4-bit instruction register, which captures 4'b0001,
and its BYPASS and IDCODE registers. The block drives no chip pins, so it has no boundary-scan register
and no EXTEST, SAMPLE or PRELOAD. ``jtag_tdo`` is driven in every state, and an update takes effect at the
rising TCK edge that leaves Update-IR or Update-DR. Data shifts in on ``jtag_tdi`` and out on
``jtag_tdo``, least significant bit first.

============= ====== ====== =========================================================================
Instruction   Code   Bits   Data register
============= ====== ====== =========================================================================
IDCODE        4'h1   32     32'h1C0F1001, selected after Test-Logic-Reset
BIST_CTRL     4'h2   1      [0] BIST run bit, loaded at Update-DR, captured as its current value
BIST_STATUS   4'h3   16     snapshot: [10:0] memory fail bits, [11] done, [12] running, [13] started,
                            [14] aborted, [15] 0. Setting the run bit clears started. A start sets
                            started and clears done, aborted and the fail bits. Completion sets done,
                            and an abort of a running BIST sets aborted. A request withdrawn before
                            its start changes no other bit. The core reset clears every bit.
SNAPSHOT      4'h4   1      Update-DR loads both snapshots from the core domain
COUNTERS      4'h5   272    snapshot: lane i counter in [16i+15:16i], lost-record counter in [271:256]
BYPASS        4'hF   1      every other code also selects BYPASS
============= ====== ====== =========================================================================

A snapshot is loaded in one core cycle, within 100 ns of the Update-DR that requests it. It then holds
until the next Update-DR of SNAPSHOT, through reads, other instructions, IR scans and Test-Logic-Reset.
The core reset clears both snapshots. ``jtag_trst_n`` resets the toggle that each SNAPSHOT update flips,
so after an odd number of updates it loads both once more.

Memory fail bit k is store macro ``exp``\ k for k = 0 to 3, ``msk``\ (k-4) for k = 4 to 7, and log macro
``word``\ (k-8) for k = 8 to 10.

Setting the BIST run bit requests a BIST. Clearing it, by a BIST_CTRL write, Test-Logic-Reset or
``jtag_trst_n``, aborts a BIST that is running and withdraws one that waits.

A requested BIST starts only when every tag is free, no sequencer beat is on its way to the store, no data
beat is being compared, and no read whose first beat was transferred, accepted or refused, still waits for
beats 1 to 3. Beats of dropped packets do not delay it, and every beat loaded from the start on is dropped
without a record. While it waits, the sequencer port accepts only beats 1 to 3 of a read whose first beat
was transferred, accepted or refused. When it starts, the records in the log are discarded and counted as
lost, while the output buffer still sends the records that it holds. Records detected but not yet written
wait and are written into the log after the BIST. While it runs, ``seq_ready`` is 0 and the FIFO output is
dropped. It runs March C- on all eleven memories and sets a fail bit for each memory that read a wrong
value. On an idle unit it takes the memories at the sixth rising ``core_clk`` edge after the TCK edge that
sets the run bit (the seventh if the synchronizer resolves late). A run that completes holds them for
2,563 core cycles, 19.3 us at 133 MHz. When it completes or is aborted, the tag window, the rotation and
the log restart empty and the framer hunts. A new run needs the run bit cleared and set again.

Requests that meet
------------------

=========================================================== =============================================
Case                                                        Outcome
=========================================================== =============================================
header check and timeout on one entry in one cycle          the header wins, no timeout that cycle
header check and arming of the same entry in one cycle      the header sees the entry not armed
store write (port A) and read (port B) of one address       cannot happen: port A writes only loading
                                                            entries, port B reads only armed ones
log write and drain read in one cycle                       the write wins, the drain waits
several records ready in one cycle                          priority as under Log and fail stream
several entries time out in one cycle                       all time out, records lowest tag first
write to a full log, keep_first 0                           the oldest record is lost and counted
record reaching a full log, keep_first 1                    the record is discarded and counted, the log
                                                            keeps its records in order
discarded record and drain read in one cycle                the drain read takes the cycle
CTRL beat at edge E changes keep_first, the log is full     a record selected before E follows the old
                                                            value, from E on the new one
keep_first cleared while the log is full                    the next record overwrites the oldest
one CTRL write sets stop_on_fail and status_no_stop, a      the record does not set ``seq_fail``: both
STATUS record detected near the load edge                   bits are read in one cycle, and neither the
                                                            old nor the new value stops on it
CTRL write changes status_no_stop, a STATUS record          the record follows the old or the new value
detected near the load edge                                 of both bits, never a mix
STATUS record and another record or a miscompared beat      the other sets ``seq_fail`` if stop_on_fail
in one cycle, status_no_stop 1                              is 1; both are logged as usual
BIST start or end with keep_first 1                         as under TAP and memory BIST, keep_first
                                                            keeps its value
first record after the log falls from full to 255           written, the log is full again
clear action and counter or flag event in one cycle         flags keep the event, counters clear
configuration write and response header near in time        free from the first to the fourth edge
BIST request and traffic                                    waits as under TAP and memory BIST
DESKEW write and capture reset                              both lead to hunt, settings sent after both
=========================================================== =============================================
