Hand-off views
==============

We built the hand-off views from the routed snapshot ``build/snap0`` and timed them in fresh
sessions against the sign-off run of the same layout (``--only power,ir,routing,grid,slack``,
DEF hash ``d5e6403f``). The commands were:

.. code-block:: text

   make handoff HANDOFF=build/handoff-dev HANDOFF_DB=build/snap0/6_final.odb \
       HANDOFF_DEF=build/snap0/6_final.def HANDOFF_GDS=build/snap0/6_final.gds LAYOUT_THREADS=4
   make handoff-timing HANDOFF=build/handoff-dev SIGNOFF_RUN=build/signoff/snap0

``make handoff`` took 1 min 53 s and wrote ``cowfish_tcu.gds``, ``cowfish_tcu.lef``,
``cowfish_tcu.v``, ``cowfish_tcu_{slow,typ,fast}.lib``, ``cowfish_tcu_{slow,typ,fast}.spef``,
``func.sdc``, ``shift.sdc``, ``bist.sdc`` and ``sources.sha256``. It then failed in the abstract
check, on the VDD taps (see below).

Parasitics
----------

The router's own extraction of the snapshot gave 565,043 pieces of metal and 623,211 couplings,
against 244,140 resistors and 341,388 couplings in the sign-off run. We read each file into one
session that repeats the sign-off timing of func at the slow corner (sign-off's database and
``constraints/func.sdc``):

================================ =============== ===============
Parasitics                       setup (ns)      hold (ns)
================================ =============== ===============
router's extraction              0.309           0.179
sign-off's extraction            0.370           0.142
================================ =============== ===============

The hand-off parasitics are now OpenROAD's extraction of the final DEF with the kit's rules, one
session a corner, with the capacitance scaled as sign-off does (1.12 slow, 0.88 fast). All three
files equal the sign-off run's own apart from the date line. The timing views read them.

Port budgets in the constraints
-------------------------------

Every port budget counts from one register near the mean clock arrival, and sign-off picks it
again at each corner (``core_clk``: ``u_window.packet_tag[4]`` at slow,
``u_compare.miscompare_data[17]`` at fast). A ``func.sdc`` written with the slow corner alone
missed the sign-off figures at the fast corner, where the worst setup path starts at
``seq_data[92]``:

.. code-block:: text

   func   fast  setup             1.7728     1.7898     +17.0
   func   fast  output_hold       0.1252     0.1406     +15.3
   HAND-OFF TIMING CHECK FAILED: 3 fault(s)

Each mode's constraints are now written with the slow and fast corners loaded, so the register is
near the mean at both (``u_window.g_entry[23].u_entry.stamp[3]`` for ``core_clk``). With two
libraries loaded, ``write_sdc`` names ``sg13g2_stdcell_slow_1p08V_125C`` in every
``set_driving_cell``, and a fast session stops at that line (``Error 115 ... library not found``),
so the handoff script drops the name.

Fresh timing
------------

Each session (OpenSTA) read the handed-off netlist, one corner's SPEF and one mode's SDC, with
on-chip variation and the recovery, removal and gating checks on. Output setup and hold are the
sign-off items of those names. The 256 drivers without parasitics are the unused ``A_DOUT``
outputs of the eight two-port macros, whose nets have no other pin.

====== ====== ============= ========== ========== ========
Mode   Corner Check         Sign-off   Hand-off   Diff
                            (ns)       (ns)       (ps)
====== ====== ============= ========== ========== ========
func   slow   setup         0.3704     0.3704     +0.0
func   slow   hold          0.1418     0.1418     +0.0
func   slow   output setup  1.3383     1.3369     -1.4
func   slow   output hold   0.4442     0.4455     +1.3
func   fast   setup         1.7728     1.7743     +1.5
func   fast   hold          0.0299     0.0299     +0.0
func   fast   output setup  1.9924     1.9909     -1.5
func   fast   output hold   0.1252     0.1266     +1.4
shift  slow   setup         5.5085     5.5085     +0.0
shift  slow   hold          0.1418     0.1418     +0.0
shift  slow   output setup  17.7180    17.7161    -1.9
shift  slow   output hold   0.4442     0.4455     +1.3
shift  fast   setup         6.7841     6.7841     +0.0
shift  fast   hold          0.0300     0.0300     +0.0
shift  fast   output setup  19.0790    19.0779    -1.1
shift  fast   output hold   0.1253     0.1266     +1.4
bist   slow   setup         0.3704     0.3704     +0.0
bist   slow   hold          0.1418     0.1418     +0.0
bist   slow   output setup  1.3383     1.3369     -1.4
bist   slow   output hold   0.4442     0.4455     +1.3
bist   fast   setup         1.7728     1.7743     +1.5
bist   fast   hold          0.0299     0.0299     +0.0
bist   fast   output setup  1.9924     1.9909     -1.5
bist   fast   output hold   0.1252     0.1266     +1.4
====== ====== ============= ========== ========== ========

The worst paths between registers agree exactly. The 1 to 2 ps on port paths come from the reference
register, which one file per mode cannot choose per corner. ``make handoff-timing`` passes within
its 5 ps bound. With the DEF hash changed in a copy of ``sources.sha256`` it failed (``the
sign-off run ... timed another layout than the hand-off's DEF``).

Abstract and constraints
------------------------

The abstract's obstructions covered every layer whole, so 113 Metal2 pins, 413 Metal3 pins and the
ten TopMetal1 taps lay under an obstruction. The handoff script now cuts each layer's obstruction
back by the layer's spacing around its own pins.

The LEF check passes on all 526 signal pins, the obstructions and TopMetal2, and fails on the VDD
taps:

.. code-block:: text

   VDD  TopMetal1  x   733.360  y   238.140   15.00 x  68.04 um
   VSS  TopMetal1  x   758.360  y   238.140   15.00 x  68.04 um
   FAULT: VDD tap at (733.360, 238.140), the integration notes give (743.960, 238.140)

The grid places the VDD strap 25 um west of the VSS strap (15 um straps, 10 um apart), and the
snapshot's DEF gives the same 733.36 um. A 15 um VDD tap centred at 743.96 um would overlap the
VSS tap by 0.6 um, so the figure in the integration notes is wrong. A chip grid built to it would
short the rails. With the notes' VDD x set to 733.36 in a scratch copy the check passes. The check
stays failing until the integration notes are corrected.

The check was seen to fail on bad inputs as well:

- a copy with a TopMetal2 obstruction and the northern VDD tap removed: ``obstruction on
  TopMetal2``, ``VDD has 4 taps, the integration notes give 5``, ``1303.730 um2 of TopMetal1 is
  open away from its pins``;
- the abstract as the router writes it: ``obstructions on Metal3 cover 413 pin shapes`` and the
  same for Metal2 and TopMetal1.

The three handed-off SDC files pass the standalone check (19,821 lines, about 23,460 SDC calls,
three clocks each). ``constraints/func.sdc`` fails it at its first line (``invalid command name
"set"``), and a copy of ``func.sdc`` with ``source /opt/signoff/sdc.tcl`` appended fails on the path
and on the ``source``.

Not compared
------------

- The typical corner, pulse width, clock skew, slew, capacitance and fanout. Recovery and removal
  count only within the worst setup and hold, where they are not the worst path.
- Input-port paths apart from the worst setup at the fast corner (``seq_data[92]``).
- The Liberty views against flat timing. ``write_timing_model`` warned that it leaves out path
  exceptions with ``-through`` or ``-to``, so the models may be tighter than the block.
- The abstract against the GDS, and its antenna figures. No chip top was built with it.
- The netlist's equivalence to the routed layout. It is written from the same database.
- The live flow's results. Only the snapshot was handed off.
