Seventh whole sign-off run (reset-tree candidate)
=================================================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 8d34b5e with an empty ``build/``. The
flow rebuilt layout r11 of run 030 (the same final DEF), whose core reset tree is held with its
synchronizer at the centre. The clone stood beside the working checkout, so the lock was compared too.
The figures are in ``runs/signoff.csv`` (commit 8eb5404).

::

   PASS  slack        63 of 63 items passed, 148 s
   PASS  clocks       33 of 33 items passed, 369 s
   PASS  ir           2 of 2 items passed, 482 s
   PASS  lvs          11 of 11 items passed, 867 s
   PASS  drc          3 of 3 items passed, 2414 s
   SIGNOFF PASS cowfish_tcu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock trunk check passed
   SCAN SHIFT PASSED: 16 chains
   BIST PASSED: done, no memory failed
   supply EM check passed
   tap position check passed
   STOP LATENCY PASS: 60 samples, worst 7 cycles, bound 9
   RESET XCHECK PASS
   sign-off and own checks passed

With the figures committed (8eb5404), ``signoff run signoff/cowfish_tcu.toml --release`` was run in the
working checkout on this run's synthesis netlist and layout (``-D synthesis=... -D layout=...``,
``--out build/signoff/release12``)::

   SIGNOFF PASS cowfish_tcu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Margins, from the sign-off's own timing (signoff-6 in brackets):

============ ================ ================ ================ ================
Mode         setup, slow      hold, fast       recovery, slow   removal, fast
============ ================ ================ ================ ================
func         +0.654 (+0.739)  +0.076 (+0.074)  +3.93 (+2.06)    +0.279 (+0.303)
bist         +0.654 (+0.739)  +0.076 (+0.074)  +3.93 (+2.06)    +0.279 (+0.303)
shift        +5.46 (+5.44)    +0.076 (+0.074)  +15.3 (+14.3)    +0.263 (+0.076)
============ ================ ================ ================ ================

At the typical corner setup is +1.49 ns and hold +0.156 ns in func and bist. Every mode keeps the plan's
0.15 ns of setup and 0.05 ns of hold at every corner. The worst setup path runs from
``u_window.check_class[1]`` to ``u_window.record_valid``.

Power at the peak workload 125.0 mW (124.3), static IR drop 0.19% on VDD and 0.23% on VSS (0.19% and
0.22%), all estimates on typical models. Placed cells 32,713 (33,032), utilization 52.3%, overflow at
global route 174 tracks (711), 717 trunk nets, all on the double rule. Supply EM at 1.25 x the
workload's current, from ``make check-em``:

::

     Metal1               243010 items, worst  0.71: VSS 0.1 mA over 0.44 um at (1375.0, 778.7)
     Metal1 cell pins     193329 items, worst  0.63: VSS 0.1 mA over 0.24 um at (830.0, 476.3)
     Metal1 rail current in cell pins  80916 items, worst  0.71: VSS 0.1 mA beside load_slew6532 at (1375.6, 778.7)
     Metal1 rails, line model   9392 items, worst  0.80: VDD 122.7 uA from the east over 70.6 um at (815.6, 480.1)
     Metal4 macro pins     16972 items, worst  0.71: VSS 1.4 mA over 2.81 um at (772.0, 269.9)
     Metal5                99891 items, worst  0.66: VSS 0.6 mA over 1.38 um at (760.4, 274.1)
     TopVia1               17120 items, worst  0.19: VSS 0.09 mA a cut over 23 cuts at (768.4, 274.1)
   supply EM check passed

The worst item rose from 0.71 to 0.80, on a Metal1 rail at (815.6, 480.1) um; the limit is 1.0.

Clocks: the core clock's mean arrival at the slow corner is 2.316 ns (2.327), with its 4,597 flops from
2.093 to 2.787 ns (2.041 to 2.620). Of them, 89 lie more than 0.3 ns from the mean, up to 0.472 ns
after it (``u_config.quad_maximum``, ``u_store.expected``, ``u_store.mask``, ``u_window.check_age``),
where signoff-6 had none (run 030). The registers on port
paths keep inside the sign-off's bound of 0.5 ns from the mean, the latest
``u_ingress.edge_data[62]`` at 0.395 ns after it in func at the slow corner (signoff-6: 0.250 ns). The
sequencer inputs carry 277 hold delay cells on 275 of their 281 inputs (282 on signoff-6), with at least
0.993 ns of setup slack (``make port-inputs`` on this run).

The core reset reaches each of its 2,507 loads 7 cells after the synchronizer, the latest 2.66 ns after
its output at the slow corner (run 030).

Hand-off
--------

In the clone, ``make handoff`` ended with exit 0. ``make handoff-timing SIGNOFF_RUN=build/signoff/cowfish_tcu``
gave the sign-off's slack in the fresh session at every endpoint, and then failed its Liberty view check
at one port::

   hand-off timing check passed: 72 worst slacks, and every endpoint's, within 5 ps of sign-off
   FAULT: slow drivers output max: the view's slack at scan_out[3] differs from flat timing by -5.4 ps, over 5 ps
   LIBERTY VIEW CHECK FAILED: 1 fault(s)

``scan_out[3]`` is timed by ``core_clk``, whose pin carries 16 fF on this layout against 12.8 fF on
signoff-6, where the same port was 3.8 ps off. The tree's root buffer stands about 70 um from the pin in
both layouts, but it is a buf_8 here (8.0 fF at its input) and a buf_4 there (3.5 fF). The check's
classes count a port as short below 20 fF and bound it at 5 ps; this layout shows that the bound does
not hold up to 20 fF. Why the view's error grows with the clock pin's load was not traced: the view
lumps the pin's wire and the buffer's input on the pin, where flat timing sees the wire's resistance,
which is one candidate. The miss stays, and 1.1.1 stays the release. Every other bounded class is
within 4.1 ps; the long class differs by up to 45 ps (``scan_out[11]``, slow).

``make integration-doc ... RUN_NAME=signoff-7`` ran in the clone with exit 0; the integration notes in
the repository stay those of release 1.1.1 (signoff-6).
