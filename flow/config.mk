export DESIGN_NAME = cowfish_tcu
export DESIGN_NICKNAME = cowfish_tcu
export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export CONSTRAINTS_DIR := $(abspath $(FLOW_DIR)/../constraints)

# SOURCES
# Synthesis runs ahead of the flow and leaves its netlist in the results folder.
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(CONSTRAINTS_DIR)/flow.sdc
export FLOW_SDC = $(CONSTRAINTS_DIR)/flow.sdc
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# CORNERS
# Repair works on both corners, each with the macros' own views.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# NETLIST
export POST_SYNTH_TCL = $(FLOW_DIR)/dont_touch.tcl

# FLOORPLAN
# Core 3097 sites by 590 rows (1486.56 x 2230.20 um, 3:2 with the long side north-south)
# at 53% for 1.05 mm2 of macros and 0.71 mm2 of placed cells. The margins of 21 sites
# and 4 rows keep the die 3:2 too and the core on the site and track grids.
export DIE_AREA = 0 0 1506.72 2260.44
export CORE_AREA = 10.08 15.12 1496.64 2245.32
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/after_floorplan.tcl
# Ties are shared by a hook, eight loads at most, in place of one cell for each load.
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2.4 3.78
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/after_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# PLACEMENT
# The ports are buffered in the floorplan's macro hook, ahead of the capture strip.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
# Design repairs keep a fifth of each capacitance and slew limit in hand. Without it one
# flop output of the fail-log read register came out 6% over its capacitance limit, and
# long deskew nets 6% over the slew limit, in the sign-off's extraction.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# CLOCK TREE
# IHP's fanout limit of 8 holds on clock nets too. Timing is repaired in the hook after
# the tree, once the constraints are read again against the built tree. No buffer
# distance is given: at 160 um the core tree grew to 37 levels and 3 ns of latency,
# against 12 levels and 1.9 ns without one.
export CTS_CLUSTER_SIZE = 8
# The tree builder sizes its cells by load. It drove one branch of sequencer input
# registers with a buf_1 and a buf_2 in series, which the placement estimate timed
# close to the rest and the extracted wires put 0.5 ns after the mean, past the port
# registers' limit. The tree is built from buf_4 and up, with its skew bounded.
# CTS_ARGS replaces the stock arguments, so the cluster size is given again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.3 \
	-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
# Every setup repair before routing keeps 0.3 ns in hand, the gap by which the global
# route's estimate overstated the sign-off's slack on the worst ends of release 1.0.
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
