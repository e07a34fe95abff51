Testbench at other clock periods: the clock-ratio sweep
=======================================================

The testbench takes the capture period as ``+cap_period_ns`` beside the core period's ``+period_ns``
(7.518 ns and 8.0 ns without them), and refuses a core clock that is not the faster. Every figure of
its model and checks that depends on the clocks is now derived from the pair:

======================================== ============================= ==================================
Item                                     Before                        Now
======================================== ============================= ==================================
capture clock and the device's timing    8.0 ns                        ``Tcap``
model's FIFO latency                     32 ns                         2 Tcap + 2.9 Tcore
compare rate, peak capture rate          8.0 ns a beat                 ``Tcap`` a beat
FIFO output run (PROTOCOL window,        ceil(8.0 / (8.0 - Tcore))     ceil(Tcap / (Tcap - Tcore))
TIMEOUT slack)
deskew and capture reset settling        60 Tcore                      30 (Tcore + Tcap)
capture reset windows, header timing     8, 16, 36 and 40 ns           in capture cycles
overflow phase core period               12 ns                         1.5 Tcap
FIFO drain after the overflow phase      300 cycles                    300 + 8 ceil(Tcap / (Tcap - Tcore))
reads behind a withdrawn BIST request    500 cycles                    140 TCK cycles in core cycles
watchdog                                 microseconds                  thousands of core cycles
======================================== ============================= ==================================

We measured the FIFO latency with a probe on the FIFO output register (not kept). From the cycle in
which the model completes a beat's deskewed word to the load of the output register, the unit takes
more than 2 Tcap + 3 Tcore and at most 2 Tcap + 4 Tcore at every pair tried:

============= ============== ================= =================
Tcore (ns)    Tcap (ns)      measured (ns)     bounds (ns)
============= ============== ================= =================
7.518         8.0            38.555 to 46.071  38.554 to 46.072
6.25          7.0            32.825 to 38.825  32.750 to 39.000
8.036         9.0            42.110 to 50.142  42.108 to 50.144
============= ============== ================= =================

Sweep
-----

``tests/clock_sweep.sh`` runs every run of the design description at three capture periods (7.0, 8.0
and 9.0 ns) and eight ratios of the capture period to the core period, in Verilator and in the
four-state simulator, four at a time. The whole sweep, 576 runs with the Verilator build, took 7 min
17 s and, on the final sources, 9 min 23 s on a busier machine. The Verilator build moves the two largest files of the root module to the slow class, because
with optimization they alone took over 20 minutes to compile.

Before the change, the bench of release 1.4 could move the core clock only. At 8.0 ns for the capture
clock both simulators gave the same result, run for run:

====== ========== ====================== ======================
Ratio  Tcore (ns) Verilator              simulator
====== ========== ====================== ======================
1.005  7.9602     11/12 (peak)           11/12 (peak)
1.010  7.9208     12/12                  12/12
1.020  7.8431     12/12                  12/12
1.040  7.6923     12/12                  12/12
1.064  7.5188     12/12                  12/12
1.080  7.4074     11/12 (framing)        11/12 (framing)
1.100  7.2727     11/12 (framing)        11/12 (framing)
1.120  7.1429     10/12 (framing, peak)  10/12 (framing, peak)
====== ========== ====================== ======================

.. code-block:: text

   7.9602 ns  keep_first: records that filled the log: delivered record 2 is burst record 106, expected 107
   7.4074 ns  bench: the sweep of a PROTOCOL against a STATUS header did not reach offset 4
   7.1429 ns  bench: the sweep of a TIMEOUT against a STATUS header did not reach offset 1
   7.1429 ns  keep_first BIST: at most 2 records waited through the BIST, never the write register's and two queued

The first sweep of the derived bench, in Verilator, added the capture clock's own failures: at 7.0 ns
every ratio failed the BIST run ("a withdrawn BIST request started a BIST"), and the STATUS sweeps
missed offsets at ten of the 24 pairs. The four-state half of that sweep was stopped, because the bench
changed under it.

Causes
------

Keep-first. At the peak workload of the keep-first bursts a record is written in every cycle in which
the FIFO output holds a beat, so the held stream's output buffer can take its two records only in the
cycles that the output skips. At 7.95 ns against 8.0 ns it skips one cycle in 160. In the burst that
failed at 7.95 ns the first skip came about 136 records in and the second after 296, when the log had
wrapped, so the second buffered record was burst record 40, the oldest left in the log. The bench
expected records 0 and 1. The interface note promises no more than "a drain read takes only the cycles
without" a record and that where those fall depends on the phase of the clocks, so the expectation was
the bench's own. In keep-first mode the same late read takes the cycle of a discarded record, and the
next record then refills the log, which moved every later position by one (the 7.96 ns failure). Each
burst now opens with one read alone, and the idle beats after its response let the buffer take records
0 and 1 at any pair of periods. The checks are unchanged. The design follows the note.

STATUS sweeps. With its fixed 32 ns the model delivered a beat one cycle before the unit in 87% of
beats at 7.518 ns, and on time in the rest, and that share changes with the pair. The sweeps aim by the
model's offset and judge by the unit's, so a lag that changed from attempt to attempt left some offsets
out of reach in six attempts. The model now places its boundary a tenth of a core cycle before the
unit's, so the unit is on time except in that tenth.

Withdrawn BIST request. The BIST_STATUS read and the BIST_CTRL write between the request and the
withdrawal take about 70 TCK cycles (3.5 us), whatever the core clock. The reads of that step were
answered after 500 core cycles, which is 3.76 us at 7.518 ns but 3.48 us at 6.97 ns, so every tag came
free before the withdrawal and the BIST started, as the note requires. The reads are now answered 140
TCK cycles after their stamp.

Keep-first BIST. The launch phases that miss the case form an arc of 6 (ratio - 1) of the core period,
0.72 at 1.12, so three launches a third apart could all fall inside it. The bench now spreads
floor(1 / (1 - arc)) + 1 launches, four at 1.12.

After
-----

================ ========= ========== ============ ============
Tcap (ns)        Ratio     Tcore (ns) Verilator    simulator
================ ========= ========== ============ ============
7.0              1.005     6.9652     12/12        12/12
7.0              1.010     6.9307     12/12        12/12
7.0              1.020     6.8627     12/12        12/12
7.0              1.040     6.7308     12/12        12/12
7.0              1.064     6.5789     12/12        12/12
7.0              1.080     6.4815     12/12        12/12
7.0              1.100     6.3636     12/12        12/12
7.0              1.120     6.2500     12/12        12/12
8.0              1.005     7.9602     12/12        12/12
8.0              1.010     7.9208     12/12        12/12
8.0              1.020     7.8431     12/12        12/12
8.0              1.040     7.6923     12/12        12/12
8.0              1.064     7.5188     12/12        12/12
8.0              1.080     7.4074     12/12        12/12
8.0              1.100     7.2727     12/12        12/12
8.0              1.120     7.1429     12/12        12/12
9.0              1.005     8.9552     12/12        12/12
9.0              1.010     8.9109     12/12        12/12
9.0              1.020     8.8235     12/12        12/12
9.0              1.040     8.6538     12/12        12/12
9.0              1.064     8.4586     12/12        12/12
9.0              1.080     8.3333     12/12        12/12
9.0              1.100     8.1818     12/12        12/12
9.0              1.120     8.0357     12/12        12/12
================ ========= ========== ============ ============

The keep-first run also passes at 7.95 ns against 8.0 ns in both simulators.

FIFO overflow in the cycle of a STATUS record
---------------------------------------------

The STATUS phase now puts a FIFO_OVERFLOW record in the cycle of a STATUS record, with both
``stop_on_fail`` and ``status_no_stop`` at 1. The core clock is switched to 17/16 of the capture period
at one phase of the capture clock, and switched back as soon as ``stat_fifo_overflow`` rises, so exactly
one beat is dropped. A one-beat STATUS packet is launched so that its header record meets that overflow,
and each attempt corrects the launch by the offset of the last. In the final sweep the case was reached
in the second attempt at 22 pairs and in the third at 9.0 ns for the ratios 1.08 and 1.12, in both
simulators. The mutant that drops the FIFO_OVERFLOW
term of the STATUS-only flag (``tests/cases/status_without_overflow.patch``) fails the phase:

.. code-block:: text

   BENCH FAIL at 69523.6 ns, cycle 9145: seq_fail is 0 after a detected event
   BENCH FAIL at 74083.3 ns, cycle 9751: status_no_stop 1: a FIFO_OVERFLOW record in the cycle of a STATUS record did not set seq_fail

Sign-off groups
---------------

The bench group alone took 102 s before the change and 92 s after (``--only lock,design,bench``, four
jobs), and its runs add up to about 18 s of simulation either way. The last run of the groups that CI
and the faults need:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 238 s
   PASS  coverage     4 of 4 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 403 s
           note: survivor 99 (control): rtl/mbist.sv:211: u_mbist.op_read is never reset
   PASS  faults       10 of 10 items passed, 615 s

Lines and branches are covered to 100% (837 and 364), the draws caught 30 of 30 and 19 of 20, and the
new fault is caught by the framing run. In two earlier runs of the same sources the draw of all
modules kept ``u_mbist.run_seen`` (never reset) as a second survivor (29 of 30), where this run set it
aside. Both survivors are equivalent at the ports.

Not checked
-----------

- One seed and one capture phase (1.3 ns) for each pair, and the mixed runs only at their two seeds.
- Ratios below 1.005 or above 1.12. The BIST launches need an arc below 0.9 (ratios up to about 1.15),
  and the launch search of 400 capture edges covers ratios down to 1.0025.
- The netlists at other periods.
