Clock trunks at the die edge
============================

The trunk check failed on four nets with 8 to 12 um of default-width wire, and an earlier
layout had 159 um of ``cap_clk`` on Metal4 along the east edge. A route of run 009's global
routes in a scratch session showed the same on ``cap_clk``, and the router wrote 122.1 um of wire of
7 nets as taper (its log line is in ``tools/log_excerpts.rst`` under 013):

.. code-block:: text

   FAULT: cap_clk (cap_clk): 121.4 um of default-width wire away from its pins, on Metal4

The clock port sits on the east edge, 150 um north of the tree's root buffer. The router took
the free strip between the core and the die edge, and on the last track there the trunk rule
has no room, so it wrote the whole run as taper. The router's own setting for this,
``set_routing_auto_taper -all_clocks -disable``, is not kept and left the route
identical; so did ``-first_nets`` with the trunk nets and counted edge spacing. A later run
showed the same on the south edge, where ``jtag_tck`` ran 16 um of Metal3 along the die edge.

Before global routing the layout now blocks the vertical layers (Metal2, Metal4) in the east
strip, whose pins enter on Metal3, and the horizontal layers (Metal3, Metal5) in the south
strip east of the fail-log stack, whose pins enter on Metal2. The strips beside the log stack
stay open for the channel's nets (run 014).

========================== =========== ========= ========= ========= ========= =========
Layout                     009 routes  012 A     012 C     012 D     012 E     012 G
========================== =========== ========= ========= ========= ========= =========
blocked strips             none        east      east      east,     east,     east,
                                                           south     south     south
trunk nets off the rule    1           0         3         3         0         1
longest stretch            121 um      none      16 um     79 um     none      12 um
taper written              122 um      4 um      39 um     89 um     6 um      29 um
router markers             0           0         0         0         0         0
========================== =========== ========= ========= ========= ========= =========

The edge runs are gone. Inside the core the router still tapers where a trunk crosses a
crowded row, and how much moves from run to run. Run 012 B had one net with 9.7 um where a
trunk entered channel 0 over the pin edge of ``u_store.u_msk0``. Run D, with TopMetal1
straps every 75 um, ran 79 um along the first row above that macro, whose rail carries a via
stack pad under every strap. With straps every 150 um (run E) no trunk net failed. The final
layout G, with straps every 75 um again for the rails' sake, has one: 12.0 um of Metal5 along
the pin edge of ``u_store.u_exp0`` at the west mouth of channel 0. This stays open; nothing in
the router holds a trunk on its rule next to a macro's pin edge.
