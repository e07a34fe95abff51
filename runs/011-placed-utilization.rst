Utilization as placed
=====================

The CI floorplan check failed at global placement:

.. code-block:: text

   FAULT: utilization 49.7%, planned 53% +- 3

The target is 53% of the core for cells and macros as placed, with the outline fixed at
RTL freeze. The routed layout of the same flow read 52.7%, so the outline was right and the
check measured the wrong stage. A global placement holds the netlist before design repair,
timing repair, the clock trees, hold buffers and antenna diodes. We measured what these add
on three layouts:

=================== ============== ============== ==============
Stage               Earlier RTL    Current RTL    Final layout
                    (run 012 B)    (run 012 E)    (run 012 G)
=================== ============== ============== ==============
global placement    49.71%         49.29%         49.29%
detailed placement  51.39%         51.12%         51.18%
clock tree          52.43%         52.37%         52.12%
routed              52.62%         52.75%         52.47%
cell area growth    1.161          1.196          1.181
=================== ============== ============== ==============

Shrinking the core to 53% routed would have moved the outline by about 0.3% for a figure
already inside the band, so the outline stays. The check now takes the stage as an argument.
At ``global`` it scales the standard-cell area by 1.2, just above the largest measured
growth, and holds the result to 53% +- 3. At ``placed`` it takes the area as it stands.
``make ci-flow`` passes ``global``.

================================ ============= =============
Figure (final layout)            Before        After
================================ ============= =============
check at global placement        49.3%, fails  52.8%, passes
check on the routed DEF          52.5%         52.5%, passes
================================ ============= =============

The check was seen to fail on the global DEF given as ``placed`` (49.3%). The growth
depends on how much repair the netlist needs; a netlist that misses timing by far grows
more: a layout repaired with a hold margin of 0.2 ns instead of 0.1 came out at 54.1%
(5,905 hold buffers against 1,261), still inside the band.
