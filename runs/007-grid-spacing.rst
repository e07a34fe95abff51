Metal5 mesh spacing
===================

The first detailed route left 1,186 markers after nine passes, every one a Metal5 spacing fault on
VDD or VSS beside the TopMetal1 straps:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD
     bbox = (141.7650, 140.1700) - (146.1550, 140.3700) on Layer Metal5

At each crossing of a rail and a TopMetal1 strap, the via stack's Metal5 pad (0.62 um) ended 0.2 um
from the nearest Metal5 strap. The mesh straps were centred 1.2 um above a rail, not midway, since
the stripe offset counts to a strap's centre line. At 1.89 um each strap is midway between two rails,
1.2 um from either.

======================= ========= =========
Figure                  Before    After
======================= ========= =========
router markers          1,186     0
signal markers          0         0
======================= ========= =========

The mesh keeps its width and pitch, so its share of the area (6.1% per rail) is unchanged. The
static drop was not rerun.
