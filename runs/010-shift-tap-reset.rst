TAP reset in shift
==================

After run 009 one shift endpoint still failed, at every corner:

.. code-block:: text

   fail recovery/shift/slow_1p08V_125C: -2.0391 ns (at least 0), jtag_trst_n to u_tap.jtag_tdo$_DFF_NP0_/RESET_B
   fail recovery/shift/typ_1p20V_25C: -1.336 ns (at least 0), jtag_trst_n to u_tap.jtag_tdo$_DFF_NP0_/RESET_B
   fail recovery/shift/fast_1p32V_m40C: -0.95707 ns (at least 0), jtag_trst_n to u_tap.jtag_tdo$_DFF_NP0_/RESET_B

In shift ``test_mode`` bypasses the TAP's reset synchronizer, so ``jtag_trst_n`` reaches the
TDO flop, which is clocked on the falling edge of TCK, with half of the 40 ns scan clock as
input delay. The TAP is off the chains and its state reaches the core only through
synchronizers, so nothing in shift depends on when its reset is released.

The shift constraints now hold ``jtag_trst_n`` at 1 by case analysis and give it no input
delay. The value follows the scan shift testbench, which holds the TAP reset released and
``jtag_tms`` high through the whole shift, so that the TAP sits in Test-Logic-Reset. The other
two reset inputs stay timed as data of the scan clock, since they reach flops on the chains.
Func and bist are unchanged, so the reset still switches in those modes.

The check ran with ``--only slack,sdc,constrained,exceptions,power,ir -j 4`` on the final
layout of run 012 (G, current RTL), into its own folder; all six passed, in 10.5 minutes.

====================================== ================= =================
Sign-off figure                        Before (run 009)  After (012 G)
====================================== ================= =================
shift recovery, slow                   -2.039 ns         +13.45 ns
shift recovery, typ                    -1.336 ns         +15.92 ns
shift recovery, fast                   -0.957 ns         +17.29 ns
slack items passed                     60 of 63          63 of 63
setup slack, func and bist, slow       +0.290 ns         +0.370 ns
hold slack, fast                       +0.045 ns         +0.030 ns
exceptions, constrained, sdc items     not run           3, 26, 34 passed
====================================== ================= =================

The remaining shift recovery paths start at ``core_rst_n``, which still reaches the flops on
the chains through the synchronizer bypass and is timed as scan data.

The ``[[crossing]]`` entry of the sign-off configuration that lists ``jtag_trst_n`` as data
of the scan clock in shift no longer applies to it; the crossings check was not run here.
