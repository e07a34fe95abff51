Clock tree buffer distance
==========================

The first tree was built with ``CTS_BUF_DISTANCE`` at 160 um and eight sinks a cluster. The tree
builder warned that it could not keep that distance (cells stood up to 274 um apart) and made long
chains of buffers instead: a path depth of 30 to 37 and 3.0 to 3.1 ns of latency at 130 ps of skew.
Without the distance the same placement gave:

============================ ============ ============
core_clk tree                160 um       none
============================ ============ ============
levels                       30 to 37     9 to 12
latency                      3.0-3.1 ns   1.8-1.9 ns
clock buffers                1,699        1,212
run time of the tree         28 s         11 s
============================ ============ ============

The distance was dropped. Timing was not taken on the 160 um tree.
