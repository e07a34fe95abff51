Release 1.4: CTRL[4] status_no_stop as a metal-only ECO on release 1.3
======================================================================

Release 1.4 adds CTRL[4] ``status_no_stop`` to the taped-out release 1.3 by metal alone, on three of its
spare groups. The RTL, model and testbench changes are patches in ``eco/``, and ``make eco`` makes the
layout from the rebuilt release 1.3 DEF. Runs 033-a to 033-c are partial sign-offs of that layout on
the way to the release run, signoff-10.

Start
-----

``make eco-start`` compares the rebuilt DEF with the checksum of signoff-9's DEF. The run record of
signoff-9 kept only its first eight digits (``d2876848``), and the rebuild's SHA-256 starts with them, so
its full value went into ``eco/start.sha256``::

   taped-out DEF d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008
   start DEF     d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008 (.../base/6_final.def)
   ECO START PASS

On a copy of the ECO's own DEF it stops::

   start DEF     687cea55153f4bfda55a005473c9c7e1c1558d9e22082146c59b61bd61c743dc (.../bad/untied.def)
   ECO START FAILED: the start DEF is not the taped-out database

Patch
-----

The cut points and groups are in the plan (Release 1.4). A first routing try, before the goals were
written, stopped in detailed routing with no access point at two output pins, g37's mux and g28's first
inverter. Both lie under another net's Metal2, which the held wiring keeps in place::

   [ERROR DRT-0073] No access point for spare_g37_mux/X (sg13g2_mux2_1). 2 pins have none (sg13g2_inv_1/Y N: 1, sg13g2_mux2_1/X N: 1).

The register's mux became an o21ai with an inverter and a nand2 of the same group, and g28's second
inverter took the first one's place. Two script faults were then fixed before any layout was kept. The
DEF writer refused the held copies' odd-width rectangles (ODB-0465), so they are removed before the
scratch DEF is written. Four nets with brackets in their names were held by mistake, because the
touched set kept the names as written in the patch rather than as the database gives them
(DRT-9828).

The spare cells used, by group, as ``make check-spares`` reports them on the ECO's DEF::

   USED BY THE ECO: group g28, 6 cells: spare_g28_aoi spare_g28_flop0 spare_g28_inv1 spare_g28_mux spare_g28_nand0 spare_g28_nor0
   USED BY THE ECO: group g37, 4 cells: spare_g37_flop0 spare_g37_inv0 spare_g37_nand0 spare_g37_oai
   USED BY THE ECO: group g76, 6 cells: spare_g76_flop0 spare_g76_mux spare_g76_nand0 spare_g76_nand1 spare_g76_nor0 spare_g76_nor1
   spare groups: 89 whole of 92 listed
   worst reach: 286.9 um, from _27727_ at (323.52, 901.53) to group g24 (to a whole group after the ECO, recorded, not held to 200 um)

The patch moves 46 pins and touches 40 nets: 17 existing nets that it taps or that lose a load, 10 tie
nets that lose loads and 13 new nets. ``make check-tapped-nets`` lists each with its loads (the table
is its ``TAPPED_TABLE`` output for this layout):

   ========================  ============  ============  ========
   Net                       Loads in 1.3  Loads in 1.4  Kind
   ========================  ============  ============  ========
   spare_g37_tielo0_net      8             4             tie
   scan_chain3_50            1             3             existing
   status_no_stop_n          --            1             new
   _12106_                   3             5             existing
   net9974                   2             3             existing
   status_no_stop_load_n     --            1             new
   spare_g37_tielo2_net      8             5             tie
   status_no_stop_d          --            1             new
   spare_g37_tiehi_net       2             1             tie
   core_reset_2_8            4             5             existing
   spare_g76_tielo0_net      8             3             tie
   u_window.record_kind[0]   5             6             existing
   u_window.record_kind[1]   5             6             existing
   status_kind_low_n         --            1             new
   u_window.record_kind[2]   5             6             existing
   u_window.record_valid     5             6             existing
   status_kind_valid_n       --            1             new
   spare_g76_tielo1_net      8             2             tie
   status_header             --            1             new
   u_ingress.protocol_valid  5             6             existing
   u_window.timeout_event    2             3             existing
   status_no_protocol        --            1             new
   spare_g28_tielo1_net      8             4             tie
   u_fifo.rd_overflow        5             6             existing
   u_window.record_kind[3]   5             6             existing
   status_no_overflow        --            1             new
   spare_g28_tielo0_net      8             4             tie
   status_other_event        --            1             new
   status_other_d            --            1             new
   spare_g76_tiehi_net       2             1             tie
   core_reset_2_13           6             8             existing
   u_compare.beat_fail       2             3             existing
   scan_chain4_58            1             2             existing
   status_transport_d        --            1             new
   spare_g28_tiehi_net       2             1             tie
   u_config.stop_on_fail     3             3             existing
   stop_on_fail_n            --            1             new
   spare_g28_tielo2_net      8             5             tie
   scan_chain4_56            1             2             existing
   stop_effective            --            1             new
   ========================  ============  ============  ========

Every net stays within the fanout of eight. ``core_reset_2_13``, the nearest reset net with seven loads
or fewer for both g76 and g28, ends at eight. With a ninth load on that net in a copy of the DEF the
check fails::

   FAULT: core_reset_2_13 has 9 loads, more than 8
   TAPPED NETS FAILED: 1 fault(s)

Routing
-------

35,179 nets were held as special wiring, and the router routed the 40 others::

   [INFO GRT-0014] Routed nets: 40
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 0 antenna violations.

The new wiring is 5,588 um, 2,953 um of it on Metal5 and 1,783 um on Metal4, mostly the reach of
``u_fifo.rd_overflow`` from the FIFO's read side to g28 and the CTRL bit's way from g37 down to the stop
flag. No slew, capacitance, hold or antenna repair was needed, so no spare buffer was used. ``eco/masks.py``
counts the shapes of the 40 nets before and after:

============ ======= =======
Layer        Removed Added
============ ======= =======
Metal1           148     161
Via1             148     161
Metal2           492     608
Via2             132     213
Metal3           281     604
Via3              16     157
Metal4            53     532
Via4              12     165
Metal5            20     291
============ ======= =======

A via counts on each of its three layers, and a wire or patch as one shape.

Every mask from Metal1 to Metal5 and Via1 to Via4 changes, nine in all. TopVia1 and above keep every
shape, as the [frozen] table holds. The tapped nets' old wires on Metal4 and Metal5 go with their
reroute, so even a patch with new wires on Metal1 to Metal3 alone would have changed those masks. A
route that keeps a tapped net's old wiring and adds only the branch was not tried.

Partial runs
------------

Each run is of the same layout with ``signoff/cowfish_tcu-eco.toml``, which holds the lock, the [frozen]
table against the rebuilt release 1.3 DEF and the goals written before the routed run (0 cells added,
removed, moved and resized, and at most 48 nets rerouted: the patch's 40 and eight in hand for spare
buffers).

======= ================ ===============================================================================
Run     Commit           Groups and figures
======= ================ ===============================================================================
033-a   6e1071f          lock, design, frozen, equiv, electrical, slack pass. Setup +0.970 ns, hold
                         +0.090 ns, as release 1.3. 0 cells added, removed, moved or resized, 40 nets
                         rerouted
033-b   6e1071f          drc, lvs, antenna, routing, placement, macros, grid, crossings, clocks, size,
                         structure, rtl and frozen pass. 0 DRC markers
033-c   35374a5          bench, coverage, mutants, gatesim, power, ir, corners, parasitics, sdc,
                         constrained and exceptions pass. 127.44 mW, IR 0.23%. Faults 3 of 5
======= ================ ===============================================================================

Two planted mutants survived 033-c's faults. A ``status_no_stop`` that the core reset leaves alone
cannot be seen at the ports, since ``stop_on_fail`` resets to 0 and every CTRL write loads both bits.
It left the faults, and the four-state reset check, which now also requires the STATUS stop state to be
known, fails on it (``RESET XCHECK FAIL: 386 unknown samples``). A TIMEOUT record detected in the cycle
of a STATUS record was never reached by the bench. The STATUS phase now sweeps a STATUS header across
another tag's timeout, and likewise across a PROTOCOL record, and fails if an offset of the sweep is
missed::

   status_no_stop 1: a TIMEOUT record detected 1 cycles after the FIFO output of a STATUS header did not set seq_fail

With that phase and a PROTOCOL mutant added (commit 7331621) the faults passed 5 of 5, and again with
the bench's clock-ratio fix (f7169c3).

Setup and hold of the new endpoints, from run 033-a's slack tables (``make eco-endpoints``), worst over
the three modes and the corners:

================================== ============= ============= =========== ============= ===========
Endpoint                           Role          Setup (ns)    Where       Hold (ns)     Where
================================== ============= ============= =========== ============= ===========
``spare_g37_flop0/D`` (CTRL[4])    setup, hold   +3.458        bist slow   +0.374        shift fast
``spare_g76_flop0/D`` (stage 1)    setup, hold   +4.470        bist slow   +0.357        shift fast
``spare_g28_flop0/D`` (stage 2)    setup, hold   +5.764        bist slow   +0.253        bist fast
``u_compare.seq_fail`` D           setup, hold   +4.462        bist slow   +0.365        bist fast
``spare_g37_flop0/RESET_B``        recovery,     +4.789        bist slow   +0.750        bist fast
                                   removal
``spare_g76_flop0/RESET_B``        recovery,     +4.118        bist slow   +0.983        bist fast
                                   removal
``spare_g28_flop0/RESET_B``        recovery,     +4.121        bist slow   +0.984        bist fast
                                   removal
================================== ============= ============= =========== ============= ===========

The func mode gives the same setup figures as bist. signoff-10's tables give the same values. The
worst paths of the block are still the sequencer inputs at +0.970 ns.

Checks seen to fail
-------------------

- ``make eco-start`` stops on a changed DEF (above).
- ``make check-tapped-nets`` fails on a ninth load (above).
- ``make check-spares`` with ``--released`` fails on a leftover input of a used group that was moved off
  its tie in a copy of the DEF::

     FAULT: group g37: input A of spare_g37_nand1, left over by the ECO, is not tied by the group's own ties

- ``make cell-classes`` without the released list cannot classify the 16 used cells and fails.
- The four-state reset check fails on the reset mutant (above).
- The STATUS phase fails on release 1.3's RTL: in the M2 sweeps ``seq_fail`` rose at offsets -6 to +6
  when both bits were set and -16 to -7 when both were cleared, and every STATUS record stopped.
- ``tests/stop_latency.sh`` runs the miscompare latency with the bit at 0 and at 1 and requires both
  to be equal. On release 1.3's RTL with the bit at 1 the worst latency fell to 5 cycles, so the check
  failed.

Release 1.4 against release 1.3
-------------------------------

The release run, signoff-10, compares the two releases in full. In short:

=============================================== ======================== ========================
Figure                                          1.3 (signoff-9)          1.4 (signoff-10)
=============================================== ======================== ========================
setup, func and bist, slow (ns)                 +0.970                   +0.970
hold, fast (ns)                                 +0.090                   +0.090
power at the peak workload (mW)                 127.42                   127.44
IR drop, VDD and VSS (%)                        0.21, 0.23               0.21, 0.23
supply EM, worst ratio                          0.73                     0.73
clock trunk nets on the double rule             695 of 695               695 of 695
stop-on-fail, bit at 0 and 1 (core cycles)      7                        7, 7
whole spare groups, worst reach (um)            92, 193.9                89, 286.9
sequencer inputs, setup at slow (ns)            +0.971 to +1.335         +0.970 to +1.335
sequencer inputs, hold at fast (ns)             +0.105 to +0.293         +0.105 to +0.293
sequencer inputs with a delay cell              281 of 281               281 of 281
=============================================== ======================== ========================

The 1.3 figures of the sequencer inputs come from ``make port-inputs`` on a slack-only run of
``signoff/cowfish_tcu.toml`` on the rebuilt 1.3 layout in this session (``base-slack``), since
signoff-9's run folder was not kept. Its clock arrivals were 2.556 ns mean at slow and 1.125 ns at fast.
``make port-inputs`` fails in both releases on the 281 delay cells, as design review case M3 expects,
and is recorded rather than required.

Open
----

- The FIFO_OVERFLOW term of the STATUS-only flag is not reached by the bench: no case puts a FIFO
  overflow in the cycle of a STATUS record, so a mutant without it would survive. It is not planted.
- The reset value of ``status_no_stop`` is seen only by the four-state reset check, not at the ports.
- The new mutant survivor ``u_mbist.run_seen`` (never reset) joins ``u_mbist.op_read``. Neither was
  given a better test in this release.
- Nine masks change. Keeping the tapped nets' old wiring and routing only the new branches might
  have kept Metal4, Via4 and Metal5, but it was not tried.
- The spare check's reach after the ECO (286.9 um, from a cell beside g37) is recorded, not held.
