# Timer settings for the sessions that write the hand-off timing views.
#
# laypnr times an arc of a cell with conditional arcs by the states that its other inputs
# take together (sta_joint_inputs, on by default). The sign-off timing does not: through
# sg13g2_a22oi_1 from B2 falling it took 0.171 ns at the slow corner where laypnr took
# 0.137 ns, and the view of release 1.1 read 8.5 ps less hold slack at jtag_tms than flat
# timing of the same netlist and parasitics (tools/log_excerpts.rst, hand-off views).
# The views are written with the sign-off's choice of arc, so that a chip top timed on
# them agrees with the block's sign-off.
set ::sta_joint_inputs 0
