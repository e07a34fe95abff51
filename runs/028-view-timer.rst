Timing views with the sign-off's choice of arc
==============================================

``make handoff-timing`` on the release 1.1 layout (run signoff-5, commit bb13564) failed only in its Liberty
view check: at ``jtag_tms`` the slow view read 9.8 ps less hold slack than flat timing of the handed-off
netlist and parasitics, against the check's 5 ps bound. Everything below was run on that layout, its
hand-off parasitics and constraints, with ``checks/liberty_view.py`` and with single timing sessions in
``/var/cache`` that are not part of the project.

Cause
-----

``jtag_tms`` feeds the four TAP state registers through its port buffer ``input903`` (``sg13g2_buf_2``,
143 fF). The worst hold path in the view was to ``u_tap.state[1]``, through ``_26709_`` (``sg13g2_a22oi_1``,
from B2 falling). The two timers give that stage different delays at the slow corner, with the same
netlist, parasitics and constraints:

===================================== ================ ================ =================
Stage ``_26709_`` B2 falling to Y     delay (ns)       output slew (ns) arc taken
===================================== ================ ================ =================
sign-off timing (flat, one corner)    0.1706           0.0949           the cell's default arc
the router's timer, as it wrote views 0.1373           0.0779           the fastest state of A1 and A2
the router's timer, arc set as below  0.1704           0.0949           the cell's default arc
===================================== ================ ================ =================

The cell's Liberty has B2 arcs for A1 high and A2 low, for A1 low and A2 high, and a default arc that
equals the first. The router's timer chooses among them by the states that the other inputs take
together, and so took the faster arc; the sign-off timing takes the default. The view's hold
constraint at ``jtag_tms`` (-0.0909 ns, falling) is the router's -0.0997 ns of library hold plus
0.7064 ns of clock, less its 0.6976 ns of data delay, so the view carried the faster arc's 33 ps
through the path to the port, and read 8.5 ps less slack after the other registers' paths had
been taken into the maximum.

Fix
---

The sessions that write the views now take the sign-off timing's choice of arc; the setting stands in
``tools/view_timer.tcl`` and is given to ``flow/handoff.tcl`` by the Makefile. Nothing else in the
hand-off, and nothing in the layout, changes.

Result
------

The three views were written again on the release 1.1 layout and checked with ``checks/liberty_view.py``
against the same flat timing. Largest difference at any port of a bounded class (ps, view less flat):

======================================= ======= ======= ======= ======= ======= =======
Class                                   slow    slow    typ     typ     fast    fast
views                                   1.1     new     1.1     new     1.1     new
======================================= ======= ======= ======= ======= ======= =======
drivers, short ports, input hold        -9.8    -1.9    -1.5    -1.5    -0.9    -0.9
one transition, all ports, input hold   -8.5    -1.3    -5.5    -1.1    -3.7    -0.7
one transition, all ports, input setup  +1.2    +1.2    +1.1    +1.1    +0.8    +0.8
faults                                  2       0       1       0       0       0
======================================= ======= ======= ======= ======= ======= =======

The check passed with the new views: every port within 5 ps with one input transition, and every short
port within 5 ps with the signed-off drivers. The other classes did not move.

What stays open
---------------

- The ports timed by ``core_clk`` and ``cap_clk`` are unbounded in the check (the long class), since those
  clock pins carry 90 to 140 fF of port wire, which a Liberty pin holds only as a lumped load. With the
  signed-off drivers the view differs there by up to 37 ps (output setup at ``scan_out[12]``, slow),
  pessimistic for setup and optimistic by up to 31 ps for output hold. The integration notes say to time
  those ports flat. A buffer at each clock pin would bring them into the bounded class; that is a layout
  change and was not made here.
- The flow's own repair and the ECO still time with the router's choice of arc. On the release layout the
  ECO's last hold reading equals the sign-off's (run 025). As a probe, the router's timer timed hold on the
  release database, the hand-off's fast extraction and ``func_fast.sdc`` with its own choice and with the
  sign-off's: the worst hold slack is +0.0742 ns either way. Of 18,430 endpoints, 75 read more than 5 ps
  less slack with the router's choice (at most 23.9 ps less, at ``u_mbist.address[0]``), and the least
  slack among them is +0.23 ns. So a timer that takes the faster conditional arcs would see no hold miss on
  this layout. The other modes and corners were not probed.
