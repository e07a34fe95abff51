Release 1.4.1: the overflow toggle's third stage as a metal-only ECO on release 1.4
===================================================================================

A capture reset after an odd number of dropped FIFO beats could log a false FIFO_OVERFLOW record, set
``stat_fifo_overflow`` and, with ``stop_on_fail``, stop the sequencer. The write side's reset clears
``overflow_toggle`` in ``capture_fifo`` and ``capture_up`` in ``config_regs`` at the same instant, and
each crossed to the core clock through two flops. When the toggle's change was taken one core edge
before ``capture_up``'s, ``rd_overflow`` pulsed while ``rd_clear`` was still 0. The write pointer had a
third stage against this race and the toggle did not. The toggle's synchronizer now has three stages
(commit 272d56a), so its change reaches the core no earlier than the clear, and the four-cycle minimum
reset keeps the clear on until it has passed. The deskew acknowledge, the other crossing that this
reset changes, needs nothing: if its reset value arrives first it differs from the request, which
blocks a send and drops ``settings_applied``, so the framer hunts one cycle earlier, as the clear would
make it do.

Release 1.4.1 puts the third stage into release 1.4's database on one spare flop. The patches in
``eco/overflow/`` go onto the copy of the sources after release 1.4's, and ``eco/overflow/overflow.mk``
makes the layout from the rebuilt release 1.4 DEF. Both run at commit 93ab0c3 (the layout is that of
commit 33f2dab, whose successors changed only the spare check's list and the records).

Test
----

The bench runs every synchronizer at zero skew and cannot see the race. ``tests/capture_reset_overflow.sh``
makes the FIFO drop beats with the core clock at 10 ns until ``overflow_toggle`` is 1, returns to
7.518 ns, sets ``clear_fail`` and ``stop_on_fail``, and pulls ``cap_rst_n`` low alone for 40 ns from
50 ps before a core edge. At that edge it holds the first stage of ``capture_up``'s synchronizer, so
the toggle's crossing resolves one edge ahead. It then wants no FIFO_OVERFLOW record, no flag and no
stop for 598 cycles, and eight good reads and one miscompare handled as usual. On release 1.4's patched
sources (``capture_fifo`` with two stages) it fails::

   CAPTURE RESET OVERFLOW: hold taken at cycle 2389, the toggle's first stage changed, capture_up's held
   CAPTURE RESET OVERFLOW: rd_overflow pulse in the FIFO 3 cycles after the capture reset
   CAPTURE RESET OVERFLOW: stat_fifo_overflow is 1 4 cycles after the capture reset (cycle 2392)
   CAPTURE RESET OVERFLOW: seq_fail is 1 6 cycles after the capture reset (cycle 2394)
   CAPTURE RESET OVERFLOW: FIFO_OVERFLOW record on the fail stream 12 cycles after the capture reset (cycle 2400)
   CAPTURE RESET OVERFLOW FAIL: 5 errors

and on release 1.4.1's it passes::

   CAPTURE RESET OVERFLOW PASS: capture_up held one edge, no FIFO_OVERFLOW record and flags 0 for 598 cycles, 0 TIMEOUT, 8 reads compared, MISCOMPARE stopped

With ``+no_hold`` the two-stage RTL passes too, as zero skew hides the race. Main's RTL gives the same
three results, and ``make ci`` and ``make signoff`` run the test on main's sources. The bench itself
passed on main's RTL with the mend (``signoff run --only design,bench``, 17 of 17 items).

Patch
-----

``spare_g18_flop0``, at (1181.76, 676.62) on the ungated leaf ``clknet_leaf_156_core_clk``, is the
nearest spare flop on the core clock to the synchronizer, 174 um from its second stage. The closer
flops of groups g55 and g89 are on the capture clock. Four pins move:

=================================  ========  ==================================================
Cell                               Pin       Net
=================================  ========  ==================================================
spare_g18_flop0                    D         u_fifo.u_overflow_sync.stage[1] (second stage)
spare_g18_flop0                    RESET_B   net6087, the reset of the first two stages
u_fifo.overflow_seen$_DFF_PP0_     D         scan_chain10_120 (the used flop's Q)
_30781_                            A         scan_chain10_120
=================================  ========  ==================================================

The used flop keeps CLK, SCD, SCE and Q, so scan chain 10 keeps its order and length. The five touched
nets, from ``make check-overflow-nets`` on the two DEFs:

===============================  ============  ==============  ========
Net                              Loads in 1.4  Loads in 1.4.1  Kind
===============================  ============  ==============  ========
spare_g18_tielo0_net             8             7               tie
u_fifo.u_overflow_sync.stage[1]  3             2               existing
spare_g18_tiehi_net              2             1               tie
net6087                          6             7               existing
scan_chain10_120                 1             3               existing
===============================  ============  ==============  ========

``make overflow-start`` held the rebuilt release 1.4 DEF to signoff-10's checksum and stopped on the
release 1.3 DEF::

   start DEF       0851a3c7643dbb72c71217174dc915ec43c9de84d791dbd7fe050e42b49ae471 (.../eco/6_final.def)
   ECO START PASS
   start DEF       d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008 (.../base/6_final.def)
   ECO START FAILED: the start DEF is not release 1.4's database

The five nets were routed with the other 35,214 held, with no DRC or antenna violation in the router's
own checks.

Partial sign-off
----------------

Run ovf-try1 (crossings, frozen, equiv, electrical and slack of ``signoff/cowfish_tcu-overflow.toml``)
passed each group, with the slack of release 1.4: +0.970 ns of setup and +0.090 ns of hold. Its goals
group failed only for want of the bench and size figures, which that run did not make. The new paths,
by ``eco/endpoints.py``:

=================================  ========  ===========  ======================
Endpoint                           Check     Setup (ns)   Hold (ns)
=================================  ========  ===========  ======================
spare_g18_flop0/D                  setup     +6.403       +0.201 (shift, fast)
spare_g18_flop0/RESET_B            recovery  +4.044       +1.039 (bist, fast)
u_fifo.overflow_seen$_DFF_PP0_/D   setup     +6.353       +0.238 (shift, fast)
u_fifo.rd_overflow$_DFF_PP0_/D     setup     +5.142       +0.260 (bist, fast)
=================================  ========  ===========  ======================

Spare check
-----------

The first whole sign-off of commit 33f2dab failed only in ``make check-spares``: the check was given
release 1.4's spare list as the released one. That list lacks the 16 cells that release 1.4 took, so the
check read groups g28, g37 and g76 as broken (four faults). The released list is the one that was laid
out, release 1.3's, and with it every group is whole with the cells of both ECOs taken (commit 9d9d0c0)::

   groups used by the ECO: 4 (g18 g28 g37 g76)
   spare groups: 88 whole of 92 listed
   worst reach: 286.9 um, from _27727_ at (323.52, 901.53) to group g24 (to a whole group after the ECO, recorded, not held to 200 um)
   spare group check passed

That first run gave SIGNOFF PASS and every other own check passed, with the figures that run signoff-11
gives again. Its logs and records did not outlive its machine, so signoff-11 on a new machine is the
record.

Sign-off
--------

Run `signoff-11 <signoff-11.rst>`_ signed off release 1.4.1 at commit 93ab0c3 from a clean clone with an
empty ``build/``.

