Twelfth sign-off run (main's layout, and releases 1.4 and 1.4.1 at their commit)
================================================================================

Main's ``make signoff`` stopped in the routed-stage ECO (``FLW-0947``) from a clean checkout of commit
fc2384e, so neither main's layout nor the releases whose figures ``runs/signoff.csv`` records were
signed off. This run is of main after the two commits that answer it: b02d1c5 (the ECO) and c0cbefa
(the sign-off target).

What was run
------------

In the working checkout on a new machine, with an empty ``build/``:

1. ``make route`` and ``make signoff`` at commit b02d1c5: main's layout from the RTL, then the sign-off
   command with ``signoff/cowfish_tcu.toml``, the own checks, the three tests and ``make port-inputs``.
   That target was still fc2384e's, which signs off main's layout alone.
2. ``make signoff-release`` with the recipe of c0cbefa, started while step 1 was in its tests: commit
   93ab0c3's tree written into ``build/release-1.4.1``, then its own ``make signoff-1.4`` and ``make
   signoff`` there. This first recipe shared step 1's failure list and emptied it, so step 1 ended
   with "sign-off and own checks passed" although ``make check-tree`` had failed (below). c0cbefa gives
   the release part a list of its own.
3. ``signoff run signoff/cowfish_tcu.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
   --record``: main's figures into ``runs/signoff.csv`` under ``cowfish_tcu``, where release 1.3's had
   stood. The release's figures stay in its own commit's ``runs/signoff.csv``.

Step 1 took 101 min, about 60 of them in compiling the stop-latency bench, and step 2 took
3 h 15 min, with two sign-off runs of about 40 min and two more compiles of that bench of about an
hour each. A whole ``make signoff`` from an empty build therefore takes about five hours on this
machine, and one from a clean clone of the final commit was not run in this session.

Main's layout
-------------

The routed-stage ECO's log on this netlist::

   [INFO FLW-0946] u_core_reset: 2 reset pin(s) on 2 net(s), 4 delay cells
   [INFO FLW-0946] u_cap_reset: 2 reset pin(s) on 1 net(s), 2 delay cells
   [INFO FLW-0970] ECO: 609 cells added or resized, 1084 nets to route again
   [INFO FLW-0975] clock trunk check passed after 2 round(s), 12 stretches blocked on the way
   [INFO FLW-0954] 0 slew and 0 capacitance violations on the extracted wires

Repair before routing had split ``core_rst_n``'s wire from its port cell to the synchronizer into a
chain of six buffers, the last two of which feed ``stage[0]`` and ``stage[1]`` on nets of their own.
Global route left an overflow of 220 tracks; the last detailed route left 0 violations. Synthesis
through global route took 3 min 19 s, and the routed stage 2 min 27 s, at eight threads.

The sign-off command::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 145 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  electrical   28 of 28 items passed, 234 s
   PASS  slack        63 of 63 items passed, 253 s
   PASS  gatesim      24 of 24 items passed, 432 s
   PASS  clocks       33 of 33 items passed, 587 s
   PASS  ir           2 of 2 items passed, 705 s
   PASS  lvs          11 of 11 items passed, 1064 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  faults       10 of 10 items passed, 290 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cowfish_tcu: 31 passed; not applicable: frozen, rebuilt, levels

The record group compared with release 1.3's figures, then under the same name, within 2%.

The own checks and tests::

   clock trunk check passed (core_clk 552, cap_clk 156, jtag_tck 12 trunk nets, all on a double rule)
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed (worst 0.96, Metal1 rails on the line model, VDD at (815.6, 669.1))
   tap position check passed
   dead cell check passed: every checked cell drives a load
   spare group check passed (92 whole of 92, worst reach 194.4 um)
   TREE CHECK FAILED: 4 miss(es)
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9 (bit at 0 and at 1)
   CAPTURE RESET OVERFLOW PASS
   RESET XCHECK PASS
   port-inputs: FAIL: 279 items (a hold delay cell on 279 of 281 sequencer inputs)

``make check-tree`` misses on two SRAMs, each with both clock pins::

   SRAM clocks ahead of the mean, slow (ns)   0.422 to 0.787   0.450 to 0.750   FAIL
   MISS: SRAM clock pin u_store.u_msk1.u_macro/A_CLK is 0.422 ns ahead of the mean, outside 0.450 to 0.750 ns
   MISS: SRAM clock pin u_store.u_msk3.u_macro/A_CLK is 0.787 ns ahead of the mean, outside 0.450 to 0.750 ns

Every other row of that check passes: core flops -0.137 to +0.144 ns from the mean of 2.218 ns, every
core reset load 10 cells from the synchronizer, the largest leaf 7 loads, and recovery and removal
above release 1.4's floors in every mode. The miss stands in ``signoff/pending``, with the clock roots
and the sequencer inputs, so that ``make signoff`` ends OPEN on it.

The compile of ``tests/stop_latency_tb.sv`` in Verilator took about an hour: one generated function of
190,000 lines, compiled at the default -Os. The same file compiled in 75 s at -O0 by hand; the test
was not changed.

============================================ ================ ================ ================
Figure                                       1.4 (signoff-10) 1.5, r4 (partial) main, signoff-12
============================================ ================ ================ ================
setup, func and bist, slow (ns)              +0.970           +0.572           +0.886
setup, shift, slow (ns)                      +5.537                            +5.551
hold, every mode, fast (ns)                  +0.090           -0.007 (removal) +0.066
removal, shift, fast (ns)                    +0.248           -0.007           +0.437
recovery, func, slow (ns)                    +2.677           +3.557           +3.882
power at the peak workload (mW)              127.44                            127.10
IR drop, VDD and VSS (%)                     0.21, 0.23                        0.20, 0.23
supply EM, worst ratio                       0.73                              0.96
clock trunk nets on the double rule          695 of 695       702 of 712       720 of 720
core flops against the mean, slow (ns)       -0.223 to +0.345 -0.198 to +0.253 -0.137 to +0.144
SRAM clocks ahead of the mean, slow (ns)     0.594 to 1.035   0.270 to 0.899   0.422 to 0.787
sequencer inputs with a hold delay cell      281              273              279
worst spare reach (um)                       286.9            194.4            194.4
logic cells, spare cells placed              33,539, 1,548                     32,722, 1,564
============================================ ================ ================ ================

Power, IR drop and EM rest on the typical Liberty and the SRAMs' typical tables, so they are
estimates. The cell counts are from ``make cell-classes`` on this run's DEF. The worst hold slack is
at the sequencer input ``seq_data[64]``. The worst EM ratio moved from a macro pin (0.72 here) to a
Metal1 rail at (815.6, 669.1) um, still under its limit of 1.

Releases 1.4 and 1.4.1
----------------------

The release tree rebuilt each database with its released checksum::

   taped-out DEF d2876848fa032216600e8922165c3387e910843d0955c00e0bff04c089c6a008
   ECO START PASS
   release 1.4 DEF 0851a3c7643dbb72c71217174dc915ec43c9de84d791dbd7fe050e42b49ae471
   release 1.4.1 DEF 5cad8ddeeca04d71e4bde67fc8ad971e579d28df2250d3ac1f11e00a9c6ab2bc

Release 1.4, ``make signoff-1.4`` in the release tree::

   PASS  frozen       11 of 11 items passed, 381 s
   PASS  slack        63 of 63 items passed, 334 s
   PASS  drc          3 of 3 items passed, 2355 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 149 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cowfish_tcu-eco: 31 passed; not applicable: lock, rebuilt, levels

then every own check and test passed: trunks, scan shift, BIST on the netlist, supply EM, taps, dead
cells, spares, tapped nets, stop latency (7 cycles with the bit at 0 and at 1) and the four-state reset
check. ``make port-inputs`` failed on 281 of 281 inputs, recorded as on release 1.3. The target ended
with "sign-off and own checks passed".

Release 1.4.1, ``make signoff`` in the release tree::

   PASS  bench        17 of 17 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  slack        63 of 63 items passed, 296 s
   PASS  frozen       11 of 11 items passed, 393 s
   PASS  drc          3 of 3 items passed, 2306 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 210 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS cowfish_tcu-overflow: 31 passed; not applicable: lock, rebuilt, levels

then every own check and test passed, the overflow ECO's tapped-net check (5 nets, at most 7 loads), the
stop-latency test and the capture reset test included, and ``make port-inputs`` failed on 281 of 281,
recorded. ``make signoff-release`` ended with "sign-off and own checks passed".

In this run the release tree lay under ``build/``, where the sign-off command found no locked limits
to compare, so its lock group was N/A for both release configurations, while main's run passed the lock
(2 of 2 items). Run signoff-13 writes the tree beside the checkout and requires the lock to pass there.

Not run
-------

- A whole ``make signoff`` from a clean clone of the final commit (above).
- ``signoff run --release``, ``make handoff`` and ``make handoff-timing`` on main's layout.
