# Capacity kept back for detailed routing. The usual cuts for IHP at this size (0.65
# on Metal2, 0.5 on Metal3, 0.15 above) left the fail-log channel's mouth well over its
# cut capacity, and global routing then planned some 80 clock trunk nets without room
# for their double rule. The milder cuts below leave under 20 such nets, which detailed
# routing still routes on the rule; it takes about 25 s either way. Placement has run
# with the values of the floorplan.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# DIE MARGINS
# The router runs wires along the die edge, outside the core, where a clock trunk has
# no room for its rule (cap_clk had 121 um of default-width Metal4 on the east edge,
# jtag_tck 16 um of Metal3 on the south edge). The east strip holds only pins that
# enter on Metal3, so its vertical layers are blocked. East of the fail-log stack the
# south strip holds only pins on Metal2, so its horizontal layers are blocked there.
# The strips beside the stack stay open, because nets from the dead end of the
# fail-log channel leave by them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set log_east [[[$block findInst u_log.u_word0.u_macro] getBBox] xMax]
foreach layer {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMax] [$die yMin] [$die xMax] [$die yMax]
}
foreach layer {Metal3 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $log_east [$die yMin] [$die xMax] [$core yMin]
}
