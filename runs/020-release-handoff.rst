Hand-off views of release 1.0
=============================

``make handoff`` and ``make handoff-timing`` on the clean clone of run signoff-3 (commit 10e943f), after
the sign-off run, wrote the views, the reports and the integration tables from that run
(``make integration-doc SIGNOFF_RUN=build/signoff/cowfish_tcu RUN_NAME=signoff-3``). The same three
steps on the clone of run signoff-4 (commit c2532be, the same layout) ended alike: ``make handoff``
with exit 0 and the same timing comparison, and the integration notes now come from that run.

The first ``make handoff`` failed at the abstract check, which could not read the tap table: the
integration notes had been rewritten as generated tables, and the check still looked for the older
prose. It now reads the generated table. It passed on the release abstract and was seen to fail on a
copy of the notes with the VDD taps at x = 743.96 um (five faults) and on one without the tap table.
The constraint files passed the stand-alone check. Run again with the check reading the table,
``make handoff`` ended with exit 0.

From the reports (``build/handoff/reports``):

.. code-block:: text

   rail drop (mV)    at peak    at 1.25 x      limit  worst instance (x, y um)
   VDD       1.95     0.162%       0.203%      1.60%  rebuffer13633 (387.34, 1546.44)
   VSS       2.10     0.175%       0.219%      1.60%  input1057 (11.96, 2101.47)

   mode   corner clock      flops     min    mean     max    skew     ref  macros
   func   slow  core_clk    4597   2.165   2.355   3.029   0.863   2.355  19: 1.324-2.196
   func   fast  core_clk    4597   0.919   1.028   1.465   0.546   1.028  19: 0.613-1.014
   func   slow  cap_clk     1900   1.841   1.922   2.106   0.265   1.922  -

The core clock's skew over all its flops reads 0.86 ns at the slow corner on the extracted wires,
where the tree builder reported 0.14 ns on its estimate. The sign-off's clock check holds only the port
registers (within 0.5 ns of the mean; the sequencer inputs' latest is 0.24 ns after it), and setup and
hold pass, so the spread costs no target, but the chip top should balance to the mean and not to the
extremes.

The fresh timing session, one corner a session, against the sign-off's own slack:

.. code-block:: text

   mode   corner check           sign-off   hand-off diff (ps)
   func   slow  setup             0.0732     0.0732      +0.0
   func   slow  hold              0.2934     0.2934      +0.0
   func   slow  output_setup      1.2413     1.2311     -10.2
   func   slow  output_hold       0.4099     0.4192      +9.3
   func   fast  setup             1.4256     1.4223      -3.2
   func   fast  hold              0.0333     0.0333      +0.0
   shift  slow  setup             5.5472     5.5472      +0.0
   shift  fast  hold              0.0333     0.0333      +0.0
   HAND-OFF TIMING CHECK FAILED: 5 fault(s)

Register paths agree exactly. Paths through ports differ by up to 10.2 ps, over the check's 5 ps. A
written constraint file counts the port delays from one reference register at every corner, while the
sign-off takes the mean clock arrival of each corner, and on this layout the chosen register lies
10 ps from the slow corner's mean. On the snapshot of run 017 the same difference was 1.9 ps. The miss
stays listed; one constraint file a corner, or port delays written as numbers for each corner, would
remove it. The typical corner, pulse width, the electrical limits and the Liberty views against flat
timing were not compared.
