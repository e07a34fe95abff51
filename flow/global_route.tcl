# Capacity kept back for detailed routing. The usual cuts for IHP at this size (0.65
# on Metal2, 0.5 on Metal3, 0.15 above) left the fail-log channel's mouth well over its
# cut capacity, and global routing then planned some 80 clock trunk nets without room
# for their double rule. The milder cuts below leave under 20 such nets, which detailed
# routing still routes on the rule; it takes about 25 s either way. Placement has run
# with the values of the floorplan.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05
