Hand-off constraints per corner, and the timing views against flat timing
=========================================================================

The hand-off of release 1.0 (run 020) wrote one flat constraint file per mode, and ``make handoff-timing``
failed on it: register paths gave the sign-off's slack exactly, but paths through ports differed by up
to 10.2 ps against the check's 5 ps. The typical corner and the Liberty views had never been compared.
Everything below was run on the layout and sign-off run of release 1.0 (run signoff-4, commit c2532be),
with ``make handoff`` and ``make handoff-timing SIGNOFF_RUN=...`` in a worktree of this branch.

Cause
-----

A port budget counts from the register nearest the mean clock arrival. The file of release 1.0 was
written in a session that held the slow and fast corners at once, so ``at_mean_arrival`` picked the
register nearest the mean at both, and every corner then counted from that one register. The sign-off
times one corner a session and picks the register nearest that corner's own mean:

======== ======================================== =======================================
Clock    release 1.0 file, every corner           sign-off, slow corner
======== ======================================== =======================================
core_clk ``u_log.write_tag[4]``                   ``u_log.protocol_next_held[3]``
cap_clk  ``u_fifo.g_word[0].g_slice[3].word[10]`` ``u_fifo.g_word[2].g_slice[3].word[1]``
jtag_tck ``u_tap.dr_shift[242]``                  ``u_tap.dr_shift[4]``
======== ======================================== =======================================

At the slow corner the late clock arrival at ``u_log.write_tag[4]`` is 2.4623 ns, against 2.4725 ns at
the sign-off's register, which is the 10.2 ps of output setup at ``seq_ready``. At the typical corner,
which run 020 did not compare, and at the fast corner the same file is off by 4.1 and 3.2 ps (table
below).

Fix
---

``make handoff`` now writes nine constraint files, ``MODE_CORNER.sdc`` for func, shift and bist at slow,
typ and fast. Each comes from an OpenROAD session that holds that corner alone and reads the DEF, the
extraction of that corner and the mode's constraints, as the sign-off timing does, so the reference
registers are the sign-off's own at every corner. The first lines of each file say that it was
generated, from which source file, and that it holds only with its own corner's Liberty and SPEF.

``write_sdc`` drops comments, so the writer takes the comment block above each exception in the source
files and puts it back above the written command (``-comment`` for the path exceptions, by object name
for case analysis). ``checks/sdc_standalone.tcl`` now also fails on an exception without a comment. It
was seen to fail on a copy of ``func_slow.sdc`` with the comment of one ``set_false_path`` removed, and
on the files of a first version of the writer, whose case analysis had lost its comments.

Hand-off timing against the sign-off
------------------------------------

``checks/handoff_timing.tcl`` now writes the worst path to every endpoint, the way the sign-off's own
``timing/MODE/CORNER/sta.tsv`` lists them, and ``checks/handoff_timing.py`` compares the two endpoint by
endpoint at slow, typical and fast in every mode. It groups them by check (setup, hold, recovery,
removal, output setup and hold, and the setup and hold of paths from input ports) and fails where a
group's worst slack, or any endpoint's slack, differs by more than 5 ps, where an endpoint is timed on
one side only, and where the sign-off's table does not give the figures of its ``report.json``. A
missing or cut table and a report without a figure each stop it with a failure; all three were tried.
The sign-off run times every mode at all three corners, so nothing was skipped.

Difference from the sign-off in the worst slack of each group, and the largest at any endpoint, with
the files of release 1.0 and with the new ones:

=============================== ======= ======= ======= ======= ======= =======
Mode func, worst slack (ps)     slow    slow    typ     typ     fast    fast
constraint files                1.0     new     1.0     new     1.0     new
=============================== ======= ======= ======= ======= ======= =======
input setup                     +10.2   0.0     -4.1    0.0     -3.2    0.0
input hold                      -9.2    0.0     +3.7    0.0     +2.9    0.0
output setup                    -10.2   0.0     +4.1    0.0     +3.2    0.0
output hold                     +9.2    0.0     -3.7    0.0     -2.9    0.0
setup, hold, recovery, removal  0.0     0.0     0.0     0.0     0.0     0.0
largest endpoint difference     10.2    0.0     4.1     0.0     3.2     0.0
faults                          10      0       0       0       0       0
=============================== ======= ======= ======= ======= ======= =======

Shift and bist gave the same figures, except that in shift the reset inputs are timed as data from
their ports, so recovery moved too (+10.2 ps at the slow corner). Over the three modes the release 1.0
files gave 32 faults, all at the slow corner; the typical and fast corners stayed within 4.1 ps, so the
check would have passed there.

With the new files every one of the 72 groups, and each of about 37,000 endpoints per mode and corner,
gives the sign-off's slack to the sixth decimal of a nanosecond. The release 1.0 files served as the
bad input that the check must fail on.

Timing views against flat timing
--------------------------------

``make handoff-liberty`` (also run by ``make handoff-timing``) puts each corner's
``cowfish_tcu_CORNER.lib`` alone into a top of the same ports and compares it with flat timing of the
netlist and SPEF, port by port, in the functional mode, which is the mode the views are written in:

- The port delays of ``func_CORNER.sdc`` count from registers that the view does not hold, so the check
  reads each reference register's early and late clock arrival in the flat session and writes the delays
  as numbers. Timed flat, the numbers give every port's slack within 0.5 ps of the file with reference
  registers (the check fails otherwise).
- The top keeps the clocks, uncertainty, derates, port delays, drivers and loads, and leaves out what
  names inner pins. The view's delay arcs carry no on-chip variation, so the top must apply the 5%
  derates of the constraints to them, as a chip top does for its own cells. Without them the view read
  170 ps too much output setup slack at the slow corner.
- The reset inputs are left out, because their bound is a ``set_max_delay -ignore_clock_latency`` that a
  view cannot hold, and so are ``test_mode`` and ``scan_en``, which are held constant, and the clocks.

Two sets of inputs are compared. With one transition of 0.174 ns at every input in place of the drivers,
flat timing and the view see the same edge at each pin, so a difference is the view's own error. With
the signed-off drivers (``sg13g2_buf_4``), a difference also shows how the view lumps each port's wire
into one pin capacitance: the driver sees all of it at the pin, where flat timing sees the wire's
resistance and a smaller effective capacitance, so the edge at the pin is slower in the view. That costs
setup slack and gives hold slack at ports with long wires inside the block, and at ports timed against
``cap_clk``, whose pin carries 81 fF.

Largest difference at one port, view slack less flat slack (ps), and where the ports were counted
(slow corner: 212 inputs and 84 outputs short, 216 inputs and 6 outputs long):

====== =============== =========== =========== ============ ============
Corner Inputs          input setup input hold  output setup output hold
====== =============== =========== =========== ============ ============
slow   one transition  +1.5        +1.1        -3.5         -1.8
slow   drivers, short  +2.7        -2.6        -3.8         +3.1
slow   drivers, long   -64.5       +54.6       -24.9        +20.9
typ    one transition  +0.8        -1.1        -2.1         -1.5
typ    drivers, short  +1.6        -1.8        -3.1         +1.9
typ    drivers, long   -45.4       +37.2       -20.0        +17.5
fast   one transition  +0.6        -0.7        -1.2         -1.0
fast   drivers, short  +1.1        -1.2        -1.5         +1.0
fast   drivers, long   -30.4       +24.0       -15.4        +13.5
====== =============== =========== =========== ============ ============

The largest long-port differences are at ``seq_data[84]`` (0.198 pF at the slow corner), ``seq_mask[16]``
and the capture-clock chains' ``scan_out[11]`` to ``scan_out[15]``. From the check's output:

.. code-block:: text

   corner inputs  ports check  side   count      flat      view diff (ps) port (ps) at (lumped capacitance)
   slow  drivers short input  max      212    0.0982    0.0981      -0.1      +2.7 scan_in[5] (0.015 pF)
   slow  drivers long  input  max      216    0.1209    0.0804     -40.5     -64.5 seq_data[84] (0.198 pF)
   slow  drivers long  input  min      216    0.4961    0.4968      +0.6     +54.6 seq_data[84] (0.198 pF)
   slow  slew    all   output max       90    1.1943    1.1932      -1.1      -3.5 scan_out[12] (0.081 pF)
   liberty view check passed: every port within 5 ps with one input transition, and every short port with the drivers

The block's worst input setup slack reads 0.080 ns in the slow view against 0.098 ns flat, since the
view's worst port is a long one; its worst input hold slack (0.433 against 0.435 ns) and both output
slacks agree within 3 ps.

The bound is 5 ps, the hand-off's own, at every port with one transition and, with the drivers, at
every port whose pin and whose clock's pin stay under 20 fF (about one cell input and 100 um of wire).
The view meets it at all three corners. The long ports are reported and not bounded, since their
difference depends on the driver and wire that the chip top puts there. The view is up to 55 ps
optimistic in hold at the sequencer data and mask inputs (up to 0.21 pF), so the chip top should time
hold at those ports flat (netlist and SPEF) or keep that much in hand. A view of the slow corner given
in place of the typical one failed the check.

Not compared
------------

- Pulse width, the clock checks, and the electrical limits (slew, capacitance, fanout) of the fresh
  session were not compared with the sign-off. The design has no clock gating checks.
- The views exist for the functional mode only, so shift and bist were not compared against them.
- The reset inputs, the test inputs and the clocks have no view comparison, for the reasons above.
- The views leave out path exceptions given with ``-through`` or ``-to``. Here those are the crossing
  bounds between registers, which reach no port, so the comparison cannot see them.
- Only the layout of release 1.0 was used. The scripts take any layout, and the comparison has to be
  run again on the sign-off run of release 1.1.
