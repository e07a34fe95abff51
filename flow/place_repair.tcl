# SETUP REPAIR
# The stock flow repairs setup only behind the clock tree. It is repaired here already,
# on the placement, so that the tree is built on a netlist that meets and the tree's own
# repair has only the skew to answer for. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

source [file join $::env(FLOW_DIR) dead_cells.tcl]
remove_dead_cells
