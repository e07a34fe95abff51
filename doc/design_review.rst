Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second reading of the plan added cases S1 to S5. Each row names the failing case, its severity,
the fix, and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reads offered every 4 core cycles against a bus that carries one read every 5.32 cycles read 100%
       whatever the tag turnaround, so the throughput figure could not fail.
     - serious
     - The figure is taken against the bus's capacity of 0.752 data beats a core cycle, and the device
       answers in order no earlier than 4 x TAGS cycles after acceptance.
     - ``workload`` prints ``compare_rate_pct``; ``delayed`` shows it falling; model test of the
       throughput bound
   * - R2
     - A registered ``seq_ready`` fell two cycles after a header with a busy tag was accepted, so the
       device held two reads with one tag.
     - serious
     - Tags in rotation, and ready looks one read ahead at the next tag. A tag out of rotation or at TAGS
       or above is refused with a PROTOCOL record.
     - ``rotation``; tag protocol model
   * - R3
     - A timed-out tag was freed while its response could still arrive, so a reused tag took the old
       response, and a TIMEOUT record in a freed entry was lost.
     - serious
     - A timed-out state keeps the tag out of the rotation until its record is written and its late
       response has passed or a second timeout ends. One time base, timeout at least 8 above every window
       maximum, update wins over timeout, timeout records above drain reads.
     - ``timeouts``; both protocol models
   * - R4
     - A 2-bit beat count could not hold four, so a one-beat packet right after a complete read passed
       against stored beat 0 without OVERRUN.
     - serious
     - 3-bit count, the fourth beat's own write moves the entry to draining, UNEXPECTED for an entry not
       armed, OVERRUN past four, neither writes the entry.
     - ``framing``; pipeline model
   * - R5
     - A capture reset alone lost the deskew settings for good and left the framer holding half a packet.
     - serious
     - The capture reset resets the framer, the settings are sent again, the framer hunts until they are
       applied and an idle beat has passed; the same after every DESKEW write. Each side of the FIFO takes
       the other's reset through its own synchronizer.
     - ``cap_reset``
   * - R6
     - The TAP could start BIST with traffic present, so logged records vanished uncounted and
       outstanding reads were compared against march data.
     - serious
     - A start waits for an idle window and ingress, discards the log counting it as lost, holds
       ``seq_ready`` low and drops the FIFO output; everything restarts empty when BIST ends or aborts.
     - ``bist``, ``trst``
   * - R7
     - Two log macros side by side need 1,569 um against a core 1,470 um wide, and a macro on the south
       edge covered the core clock pin.
     - serious
     - The three log macros are stacked in the south-west corner, 451 um tall, and the south pins sit east
       of the stack.
     - first placement run and the floorplan check
   * - R8
     - The bus delivers data beats on 75% of core cycles, so the store and log drew less power than the
       requirements' peak.
     - serious
     - Every beat and header fails with ``fail_ready`` low, and the power run adds the energy of the
       accesses that the bus leaves out.
     - ``peak`` and the sign-off power figure
   * - R9
     - With all east-west spreading on Metal5 and taps on an edge, about 20% Metal5 per rail was needed;
       widening near the taps left the outer straps failing IR.
     - serious
     - Taps on the north-south centre line, a uniform Metal5 mesh of at least 6% per rail, tap and macro
       via counts sized for EM.
     - sign-off ir at 1.6% and the supply EM check at 35% of the LEF limit
   * - R10
     - Macro input hold is worst at the slow corner, 0.7 to 1.0 ns on about 1,300 inputs.
     - minor
     - Macro clocks about 0.6 ns early, remaining delay cells planned in the channels.
     - hold at both corners in ``func`` and ``bist``
   * - R11
     - The cell area was counted low.
     - minor
     - About 0.71 mm2 of cells, so the first core is about 1,490 x 2,230 um.
     - first placement's utilization
   * - R12
     - A core reset in mid-transfer left both core ports out of step.
     - minor
     - The first transfer after a core reset is a packet's first beat, and word 0 of a record carries a
       start code.
     - ``core_reset``
   * - R13
     - A timeout of 4096 or more never fires, a window write during traffic had no stated effect, lane
       counters could wrap, and the TAP read live counters.
     - minor
     - Timeout limited to 4032, the write's timing stated, counters saturate, the TAP reads snapshots.
     - ``timeouts``, ``framing``, ``bist``; model tests of the clamps

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With tag 6's response lost, ``seq_ready`` fell after read 5's header, so read 5 was never armed and
       its good response was logged UNEXPECTED.
     - serious
     - The free-tag condition applies to headers only. Beats 1 to 3 of an accepted read are always taken,
       with one-cycle ready pulses while the next tag is busy.
     - ``rotation``; tag protocol model
   * - S2
     - A late response in two packets freed its tag after the first, so the second matched a new read.
     - serious
     - Late packets' beats are counted in the timed-out entry, which is freed only at four beats or at the
       second timeout.
     - ``timeouts``; tag protocol model
   * - S3
     - The capture reset cleared core-domain flops asynchronously while the tag window sampled them.
     - serious
     - The core side takes the capture reset through a synchronizer as a synchronous clear, and the write
       pointer crosses one stage later than that clear.
     - ``cap_reset``; crossings check
   * - S4
     - A tag could time out while its accepted packet was still arriving, or, with an equality compare,
       miss its only chance to time out.
     - serious
     - The timeout compare is at or above, suspended for the tag whose packet is in progress.
     - ``timeouts``; pipeline model
   * - S5
     - After a bad header or a core reset the framer took a data beat as a header.
     - serious
     - The framer hunts for an idle beat after a FRAMING record, a FIFO overflow, a core reset and the end
       of a BIST, as after a capture reset.
     - ``framing``, ``core_reset``

Change review: keep-first log mode
----------------------------------

The keep-first mode (``CTRL.keep_first``) was added to the taped-out block as a functional ECO on its
routed database. The change, with the requirements, the specification, the plan and the fail log RTL,
was given to a reviewer with no part in it. The function held under the cases worked: a drain read and a
log write never meet on the single-port macros, a write after a drain to the slot just read is safe, the
lost-record increment fits, and the stop-on-fail path is untouched. The three faults were in the ECO's
procedure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Copying only the fan-in cones of the changed registers left the log macros' ``wr`` and ``en`` on
       the released ``retire``. With keep_first 1 and the log full, record 257 was treated as lost by the
       pointers but written over record 1 at address 0, and the next drain sent record 257.
     - serious
     - Every compare point of the released and the resynthesized netlists (registers, macro inputs,
       clock-gate enables, outputs) is compared, and every point whose function changed is rebuilt
       (``eco/cones.py``): 61 points changed, among them ``A_WEN``, ``A_MEN``, ``A_REN`` and ``A_ADDR`` of
       the three log macros, and the new register's two pins were added.
     - Equivalence of the ECO's final netlist with the resynthesized RTL (equiv and rtl checks of run
       signoff-8); ``keep_first`` drains the first 256 records of a burst in order on the ECO's final
       netlist (gate simulation of signoff-8)
   * - E2
     - Freezing the supply grid's layers cannot pass an ECO that routes on every layer: new cells reach
       their pins on Metal1, and ECO nets and the neighbours that the router moves land on Metal5, which
       carries grid straps and signals.
     - serious
     - Only TopVia1 and TopMetal1, which carry no signal wiring, are frozen as layers, with the reason
       written. The Metal1 to Metal5 grid is judged again on the ECO's database.
     - Frozen, grid and ir checks of signoff-8; ``make check-em`` on signoff-8
   * - E3
     - Taking the ECO's own cells as the only exceptions contradicts the cone swap and the timing repair:
       gates that fed only the replaced logic are dead and removed, and repair resizes and moves cells.
     - serious
     - The released cells are held from repair and locked at every legalization, so none is resized or
       moved. The exceptions are the new register (a new clock sink) and the 132 cells that the cone swap
       removes, named from the ECO's dry run. No dead cell stays.
     - Frozen check of signoff-8, with ``cells_added``, ``cells_removed``, ``cells_resized``,
       ``cells_moved`` and ``nets_rerouted`` against the ECO's goals

Change review: release 1.3 spare cells
--------------------------------------

Release 1.3 folds keep-first into the source, adds spare cell groups for metal-only ECOs, settles the
header-queue loss and removes dead cells in the flow. The plan of the spin, with the requirements, the
plan and the block as released, was given to a reviewer with no part in it. Chain lengths held, and
five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A spare flop with ``dont_touch`` stops the flow at global placement: the scan stitch cannot connect
       its ``SCD`` or ``Q``, and clearing the flag there stops the tree builder. A spare flop with ``CLK``
       open has no clock for the stitch to find. CI runs the flow through global placement, so every
       landing fails.
     - serious
     - Spare flops carry no ``dont_touch`` and get ``CLK`` when created. They are held from sizing only
       around each repair, and let go before the tree. Spare gates and ties get ``dont_touch`` after
       the stitch.
     - CI's flow through global placement; ``make check-scan`` on the final netlist of signoff-9
   * - P2
     - One tie cell per group breaks the tie fanout: 22 gate inputs and 2 flop data pins on one tie-low,
       against a fanout of eight, and a tie-low cannot hold ``RESET_B`` inactive.
     - serious
     - Three tie-low cells and one tie-high in each group, eight loads at most on each.
     - Electrical group of signoff-9; ``make check-spares`` (tie fanout)
   * - P3
     - Spare flops on the wrong or a gated clock: beside the TAP a core-clock spare used for a TAP
       register makes an unsynchronized TCK-to-core path, and in the tag window the nearest leaf is
       usually behind one of the 144 entry clock gates.
     - serious
     - Spare flops hang on the port net of the clock whose logic they serve, so the tree puts them on an
       ungated leaf: capture clock in the capture strip, TCK for the group beside the TAP with the TAP's
       own plain flops off the chains, core clock elsewhere.
     - Crossings and clocks groups of signoff-9; ``make check-spares``, which traces every spare flop to
       its port through no clock gate, and the group table in the integration notes
   * - P4
     - 40 groups cannot meet the 200 um reach in the channels: with groups at the mouths and the centre of
       a 702.83 um store channel, a cell in its top row is 209.6 um from the nearest. Groups added after
       global placement are pushed away from full rows, as run 031 legalized a cell 191.7 um from its
       start.
     - serious
     - The groups follow from a covering of the rows at a reach reduced by the bin and the group's own
       width, with three groups in each store channel and in the fail-log channel. Their sites are held
       by hard blockages through global placement, and the groups are locked in them.
     - ``make check-spares`` on the routed DEF of signoff-9, seen to fail once with a group removed
       (run 032)
   * - P5
     - A metal-only ECO cannot pass the dead-cell check: an abandoned cell stays placed and drives
       nothing, and removing it changes placement and fill, which a metal-only ECO may not.
     - moderate
     - An abandoned cell gets its inputs tied on metal and joins the spare list that the dead-cell check
       reads. The metal-only ECO's [frozen] table keeps placement and clock tree with no exception.
     - Release 1.4, the first metal-only ECO on release 1.3 (run 033, signoff-10). It abandoned no cell,
       its [frozen] table keeps placement and clock tree with no exception, and the dead-cell check read
       its spare list.

Change review: release 1.4 metal-only ECO
-----------------------------------------

Release 1.4 adds CTRL[4] ``status_no_stop``, which keeps STATUS records from setting ``seq_fail``, as a
metal-only ECO on release 1.3's spare groups. The plan, with the requirements and the block as
released, was given to a reviewer with no part in it, and four faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A used spare flop's reset overloads a reset leaf. The core reset tree splits its loads into nets of
       eight or fewer, and eight is the fanout limit on every net, so moving a spare flop's ``RESET_B``
       from its tie-high to the nearest reset net can make nine, and no buffer may be added.
     - serious
     - A used flop's reset goes to the nearest net of the tree with seven loads or fewer in release 1.3,
       or a spare buf_4 takes one slot of a full leaf. Every existing net that the ECO taps is held to
       eight.
     - Electrical group of signoff-10; ``make check-tapped-nets``, which lists every touched net with its
       loads before and after (run 033) and fails on a ninth load
   * - M2
     - One CTRL write that sets ``stop_on_fail`` and ``status_no_stop`` stops on a STATUS record in
       flight, if the exclusion is decided beside ``other_fail``: the new bit still reads 0 for a record
       loaded just before the load edge, and two edges later ``seq_fail`` reads the new ``stop_on_fail``.
     - serious
     - Two new stages carry a STATUS-only flag beside ``other_fail`` and ``transport_fail``, and
       ``seq_fail`` reads both CTRL bits at its own edge. The interface note gives the case.
     - The testbench's STATUS phase, which writes both bits at once with a STATUS record at every offset
       around the load edge, on the RTL and on the ECO's netlist (signoff-10); the planted mutant that
       decides it beside ``other_fail`` is a fault of the ECO's configuration
   * - M3
     - The done criterion asked for the port-inputs check to pass, but it fails while any sequencer input
       carries a hold delay cell. Release 1.3 has 281, and a metal-only ECO removes none.
     - moderate
     - The must-pass checks are those that release 1.3 passed. ``make port-inputs`` is run and recorded
       against release 1.3.
     - The release record of 1.4 (run 033)
   * - M4
     - Nothing ties the ECO to the taped-out database. [frozen] compares the ECO with its own rebuilt
       start, so a rebuild that drifted would pass while the new metal fits a base that is not on the
       wafers.
     - serious
     - The ECO stage stops unless the rebuilt release 1.3 DEF has the checksum of signoff-9's DEF, and
       the run record gives both checksums.
     - ``make eco-start``, in the ECO stage, seen to stop once on a changed DEF (run 033)


Change review: release 1.5 spin
-------------------------------

Release 1.5 is laid out again from the RTL, with 1.4's function in the source and the clock, reset and
port inputs rebuilt for the hand-off. The plan and the run records that it rests on were read by a
reviewer with no part in the change, and three faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The done criterion measured neither the clock spread nor the reset tree. The sign-off's clocks
       group holds only port registers to 0.5 ns, so release 1.4, with a core flop 0.345 ns after the
       mean and reset loads 5 to 21 cells deep, passes every listed check, and so would layout r11 of
       run 030 with 89 flops up to 0.472 ns late.
     - serious
     - ``make check-tree`` on the final database holds every core flop within 0.3 ns of the mean at the
       slow corner, every core reset load at one depth with at most seven loads a leaf, the SRAM clock
       pins' lead over the mean within 0.45 to 0.75 ns, and recovery and removal in every mode and corner
       at or above release 1.4's, measured by the same check on 1.4's database.
     - ``make check-tree`` in the release run, seen to fail on release 1.4's database
   * - H2
     - A slew bound on the SRAM clock sources lets run 030's harm back in. The two buf_4 trunk stages
       that drove about 0.15 pF of macro branch each, over 920 um and more, switched at 0.26 ns and
       passed the electrical group, but made 89 flops late. A tighter slew target leaves the north
       macros without an early source, as in r12.
     - moderate
     - A macro branch may move the arrival at its source net's other sinks by 20 ps at most at the slow
       corner, and a source more than 150 um from its macro feeds the branch through a buffer of its
       own beside the source cell.
     - The clock-tree stage's log, which gives each macro branch with its source, its distance and
       that shift; the spread in ``make check-tree``
   * - H3
     - No bench run with the core faster than the capture clock can produce a FIFO overflow, since the
       FIFO is read every core cycle and nothing stalls it. The FIFO_OVERFLOW term of the STATUS-only
       flag is then always 0 in such a run, and its mutant would survive.
     - moderate
     - The STATUS coincidence case sits in the bench's overflow phase, which runs the core clock slower
       than the capture clock with the rate check off while it lasts.
     - The planted mutant that drops that term, a fault of the main configuration
