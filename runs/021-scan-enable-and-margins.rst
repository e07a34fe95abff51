Scan enable in the flow constraints, and repair margins
=======================================================

The flow's constraints time the functional budgets with ``scan_en`` left free, so that shift paths
get repair. In release 1.0 ``scan_en`` kept the test inputs' budget of half a core period from the
core clock, and it also reaches the scan enable of every capture-domain flop. Those 1,900 paths were
timed as a one-cycle relation between the asynchronous core and capture clocks, which no buffer can
meet, and every repair step went by them:

============== ============================= ============================================
Repair step    Ends short of the target      Worst end
============== ============================= ============================================
placement      2,395, repair gave up         ``scan_en`` to a deskew scan enable, -6.05 ns
after the tree 2,437, repair gave up         ``scan_en`` to a FIFO scan enable, -6.71 ns
global route   1,900                         ``scan_en`` to a configuration scan enable, -6.30 ns
============== ============================= ============================================

The log lines are kept in ``tools/log_excerpts.rst`` under 021.

Repair goes by the worst end, so it spent itself on these and left the real paths at zero margin.
Sign-off holds ``scan_en`` by case analysis in every mode and never saw them.

Fix
---

- ``scan_en`` is now timed like ``test_mode``: from the clock edge into the core domain, and by the
  crossings' bound of 7.5 ns into the capture domain, with hold cut there. A first try timed it into
  the capture domain at half the capture period from that clock, as the capture chains' scan inputs
  are, with the other clock's paths cut. It left the capture-domain enables 0.3 ns short after the
  tree (1,898 ends), because the net crosses 2 mm from the south edge to the north-east corner of the
  capture strip in 3.5 ns.
- Every setup repair before routing keeps 0.3 ns in hand (``SETUP_SLACK_MARGIN``), and the routed-stage
  ECO repairs setup with 0.2 ns and hold with 0.07 ns on the sign-off's own extraction. The margins are
  derived in the plan (timing margins) from the gap measured on the signoff-4 layout.

Result
------

Run r3 (the capture strip of run 022, with these constraints), repair logs:

==================== ================================ ================================
Step                 Release 1.0                      r3
==================== ================================ ================================
placement repair     2,395 ends, worst -6.05 ns       492 ends inside the 0.3 ns margin,
                     (scan_en)                        real worst +0.09 ns
tree repair          2,437 ends, worst -6.71 ns       43 ends, none left
global route repair  1,900 ends, worst -6.30 ns       none
==================== ================================ ================================

The placement repair still gives up on ends inside its margin. With ideal clocks the
FIFO's read select, from the read pointer through the empty compare to the 1,024 storage selects,
comes to +0.09 ns against the 0.3 ns that the repair keeps, and the tree's repair closes it. No end is
below zero at any step.

Not checked here: the margins on the routed layout, which run 022 and the release run show.
