Reset inputs in shift
=====================

Shift failed by about 19 ns on 40 setup and 27 recovery endpoints at every corner, all from the reset
inputs:

.. code-block:: text

   fail setup/shift/slow_1p08V_125C: -18.908 ns (at least 0), core_rst_n to u_fifo.g_word[2].g_slice[2].u_gate.u_cell/GATE
   fail recovery/shift/slow_1p08V_125C: -18 ns (at least 0), core_rst_n to u_fifo.u_rd_sync.stage[1]$_DFF_PP0_/RESET_B

In shift ``test_mode`` bypasses the reset synchronizers, so each reset input reaches the flops and
clock gates of the other domains directly. Shift gives the reset inputs half of the 40 ns scan clock
as input delay, and the crossing bounds of 7.5 ns were set from clock to clock, so they also caught
those port paths: 20 ns of input delay against a 7.5 ns bound.

The crossing bounds now start at the registers of each domain. The reset inputs are then timed in
shift as data of the scan clock, with their hold check, as the other test inputs are. Func and bist
are unchanged, since no port reaches another domain there. The layout constraints bound
``test_mode`` to the capture and TCK domains in the same way, because with the bounds on registers
it fell into a one-cycle relation between asynchronous clocks (synthesis read -2.28 ns).

====================================== ============ ============
Sign-off figure                        Before       After
====================================== ============ ============
shift setup, slow                      -18.908 ns   met
shift recovery, slow (endpoints)       -18 ns (27)  -2.039 ns (1)
func and bist setup, slow              +0.438 ns    +0.290 ns
func and bist hold, fast               +0.057 ns    +0.045 ns
====================================== ============ ============

One endpoint still fails: ``jtag_trst_n`` to the reset of ``u_tap.jtag_tdo``, a flop on the falling
edge of TCK. With half of the period as input delay, the reset arrives after that falling edge at
every corner (-2.04, -1.34 and -0.96 ns). After the change the placement came out with about 1,500
more cells (32,341) and -0.141 ns in func and bist at the slow corner, still inside the placement
bar; the routed layout has 34,170 cells against 34,070 before. The cause was not examined further.
