Scan port buffers and capacitance margin
========================================

The first routed layout passed detailed routing with no marker, but sign-off's electrical and slack
checks failed on two points:

.. code-block:: text

   fail port_buffers: 18 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11], ...
   fail hold/func/fast_1p32V_m40C: -0.004333 ns (at least 0), scan_in[0] to u_log.write_time[0]$_DFF_P_/SCD

The flow buffers the ports during global placement, before the scan stitch, when ``scan_in`` is
still open and ``scan_out`` tied, so the chains' ports stayed bare. The stitch now puts a
``sg13g2_buf_2`` beside each ``scan_in`` and ``scan_out`` port, which also ends the hold miss.
The next layout then failed once on capacitance:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_log.log_rd_q[138]$_DFF_P_/Q 317.3 fF (at most 300)

Design repair now keeps 20% of each capacitance limit in hand (``CAP_MARGIN``).

=================================== ============ ============ ============
Sign-off figure (func, bist)        First route  Port buffers Cap margin
=================================== ============ ============ ============
setup slack, slow                   +0.777 ns    +0.216 ns    +0.438 ns
hold slack, fast                    -0.004 ns    +0.032 ns    +0.057 ns
electrical items passed             27 of 28     26 of 28     28 of 28
=================================== ============ ============ ============

Only ``--only slack,electrical`` was run for these. Shift failed in all three on the reset inputs;
see run 009.
