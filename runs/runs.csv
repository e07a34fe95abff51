run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001-first-placement,2026-12-20,17adfb0,place,-1.45,-18.66,-0.69,,,1792416,36033,TAGS 64; one tie cell per tied pin (5524); flow SDC; slow corner; ideal clocks
002-shared-ties,2026-12-20,f443649,place,-1.507,-11.785,-0.712,,,1702347,31025,TAGS 48; ties shared by place; chains 11 core and 5 capture; no setup repair at placement
003-place-setup-repair,2026-12-20,f443649,place,1.119,0.000,-0.720,,,1695625,30733,setup repair after design repair; func and bist; hold left to the tree
004-tree-buffer-distance,2026-12-20,f443649,cts,,,,,,,,CTS_BUF_DISTANCE 160 gave 37 levels and 3.1 ns latency; without it 12 levels and 1.9 ns; timing not taken
005-early-macro-clocks,2026-12-20,f443649,cts,0.590,0.000,0.068,,,1722910,33585,macros 0.49 to 0.82 ns ahead of the flops; 698 trunk nets on the double rule
006-route-layer-cuts,2026-12-20,f443649,grt,0.883,0.000,0.081,619,,1752243,34413,cuts 0.5/0.1/0.05; with 0.65/0.5/0.15 overflow 2508 and 76 trunk nets planned without their rule
007-grid-spacing,2026-12-20,f443649,route,,,,,1186,,,all Metal5 spacing on VDD beside the TopMetal1 via stacks; mesh offset 1.2 to 1.89 um cleared them
008-port-buffers,2026-12-20,f443649,route,0.438,0.000,0.057,232,0,1746493,34070,sign-off slack and electrical (wns and hold: func and bist); scan port buffers and CAP_MARGIN 20; electrical 28 of 28
009-shift-resets,2026-12-20,f443649,route,0.290,0.000,0.045,528,0,1746640,34170,sign-off (wns and hold: func and bist); crossing bounds from registers; shift only jtag_trst_n to jtag_tdo -2.039; GDS written
010-shift-tap-reset,2026-12-20,e201213,route,0.370,0.000,0.030,492,0,1739675,33514,sign-off slack sdc constrained exceptions power ir on layout 012 G; shift holds jtag_trst_n at 1; 63 of 63 slack items
011-placed-utilization,2026-12-20,e201213,route,,,,492,0,1739675,33514,global-placement check scales cells by 1.2 (measured 1.161 to 1.196); global 49.29% judged as 52.8%; routed 52.47%
012-supply-grid,2026-12-20,e201213,route,0.370,0.000,0.030,492,0,1739675,33514,layout G: Metal5 mesh continuous over the macros; TopMetal1 15 um every 75 um; 68 um taps; EM items 464 to 1 (cell pin at 1.00); IR 0.81% to 0.19%
013-die-margins,2026-12-20,e201213,route,0.370,0.000,0.030,492,0,1739675,33514,east strip vertical and south strip horizontal layers blocked; edge runs gone; trunk check 1 net with 12.0 um in the core on G (0 on E)
014-fail-log-channel,2026-12-20,e201213,route,,,,492,0,1739675,33514,measured only: 279 nets cross the east mouth (153 Metal3 and 123 Metal5) and 28 leave by the west strip; no change
015-lane-input-hold,2026-12-20,e201213,route,0.370,0.000,0.030,492,0,1739675,33514,flow constraints keep 0.2 ns more hold on lane_data; fast hold -0.060 ns on 63 lane inputs (E) to +0.030 ns (G)
signoff-2,2026-12-20,991d4f0,signoff,0.370,0.000,0.030,,0,1739675,33514,SIGNOFF PASS in all modes and corners; own checks: supply EM 74 items over (worst 1.59) and one clock trunk with 12 um of default-width wire
016-supply-spread-a,2026-12-20,7fa1f59,route,-0.301,,0.059,111,0,,,trial (not committed): Metal5 every 11.34 um and TopMetal1 20 um; EM items 74 to 4; setup fails on 18 seq_data inputs
016-supply-spread-b,2026-12-20,7fa1f59,route,0.038,,-0.003,460,0,,,trial (not committed): Metal5 every 7.56 um and TopMetal1 20 um; EM check passes (worst 0.91); hold -3 ps at a store macro input
017-handoff-views,2026-12-20,b8370ea,handoff,0.370,,0.030,,,,,views of build/snap0 in fresh sessions against sign-off: 24 slacks within 1.9 ps; LEF check fails on the VDD tap x of the integration notes (743.96 against 733.36 in the layout)
018-graded-mesh-snap2,2026-12-20,9ec45b1 + working tree,signoff-partial,,,,930,,,,graded mesh G3 in the flow; EM 1 item (cell pin 1.08); trunk check 3 nets fail
018-graded-mesh-snap3,2026-12-20,10f86e4 + working tree,signoff-partial,0.030,0.000,-0.019,1074,,,,graded mesh G5; EM 4 items (cell pins up to 1.12); hold -0.019 ns at a store macro input; 3 slew misses
019-eco-snap4,2026-12-20,a6a9f27,signoff-partial,0.291,0.000,0.039,730,,,,ECO hold margin 0.08 with the tree at 0.1; 3 port registers 0.51 ns after the mean (clocks fail)
019-eco-snap6,2026-12-20,10e943f,signoff-partial,0.073,0.000,0.033,,,,,tree from buf_4 up with skew bounded; slack electrical clocks power ir pass; EM 3 cell-pin items (worst 1.27)
signoff-3,2026-12-20,10e943f,signoff,0.073,0.000,0.033,,0,696940,33381,SIGNOFF PASS in all modes and corners from a clean clone; own checks pass except supply EM (3 cell-pin items; worst 1.27)
020-release-handoff,2026-12-20,10e943f,handoff,0.073,,0.033,,,,,views of signoff-3; abstract and constraint checks pass; fresh-session port paths differ by up to 10.2 ps (check fails at 5 ps)
signoff-4,2026-12-20,c2532be,signoff,0.073,0.000,0.033,,0,696940,33381,SIGNOFF PASS from a clean clone and every own check passes (supply EM worst 0.88 with cell pins judged on their own current); --release gives SIGNOFF PASS (30 groups)
027-em-cell-pins,2026-12-20,5b5a112,route,,,,,,,,measured on signoff-4 (the check then gained the line model): worst Metal1 rail (0.88) and rail current in cell pins (0.83) are one current in series at (752.4 529.2); merged width 1.03 um gives 0.38 at the pin; the solver joins pin nodes without metal; rail line model worst 0.77 (0.63 spread); check unchanged
026-handoff-per-corner,2026-12-20,a9c69fe,handoff,0.073,,0.033,,,,,views of signoff-4 with constraints per mode and corner; fresh session gives the sign-off's slack at every endpoint in 3 modes at 3 corners (release 1.0 files: 10.2 ps at slow); timing views within 3.8 ps of flat at ports under 20 fF and up to 65 ps at long port wires
024-portclk1,2026-12-20,b067ae8 + working tree,signoff-partial,-0.110,-0.154,-0.085,,,,,sequencer input registers on a branch of their own at any distance; 177 of 281 inputs without delay cells; 57 port registers over 0.5 ns at slow (clocks fail); onward hold misses at a store macro
024-portclk2,2026-12-20,958ba43,signoff-partial,-0.261,-0.261,-0.071,,,,,branch sources within 700 um and the slow corner held to 0.35 ns; 94 of 281 inputs without delay cells; clocks pass; setup miss on an input whose branch came out early after delay cells
023-clock-snap023a,2026-12-20,dec7762,signoff-partial,0.085,0.000,0.043,,,,,no clock tree net across a macro; core clock 2.128 to 2.522 ns (mean 2.374); reset tree reshaped by repair to 17 cells at most; slack clocks electrical pass
023-clock-snap023b,2026-12-20,dec7762 + working tree,signoff-partial,-0.288,-1.063,0.047,,,,,as snap023a with the reset tree held and its top net left to repair (20 cells deep); tree one level deeper (mean 2.555); 7 SRAM address inputs miss setup (slack fails)
023-clock-snap023c,2026-12-20,dec7762 + working tree,signoff-partial,-0.038,-0.038,-0.166,,,,,as snap023b with the reset top net held too: reset 9 cells deep everywhere and recovery +3.849 ns; 4 deskew registers 0.37 ns after the clock mean; hold fails at a deskew scan input (slack fails)
022-r1,2026-12-20,b001bea + working tree,grt,,,,284,,,,capture strip with the ports still buffered at global placement: the lane buffers stayed out of the strip and sat 400 um from their pins
021-r3,2026-12-20,b001bea,signoff-partial,0.633,,0.096,312,,,,scan_en timed like test_mode; capture strip; setup repair margin 0.3 ns; slack clocks electrical pass
022-r4,2026-12-20,218e301,signoff-partial,0.486,,0.076,164,,,,sequencer column; slack clocks electrical power ir pass; IR 0.18% VDD 0.29% VSS; supply EM fails at an east VSS rail end (1.15)
025-r5,2026-12-20,b1fa60e + working tree,signoff-partial,0.724,,0.007,798,,,,edge straps: supply EM passes; the ECO on the router's extraction read 0.058 ns of hold where sign-off reads 0.007 ns
025-r6,2026-12-20,6882603,signoff-partial,0.720,,0.004,798,,,,ECO on OpenROAD's extraction: its last hold reading (0.005 ns) matches sign-off (0.004 ns); slack only
025-r7,2026-12-20,bb13564,signoff-partial,0.739,,0.074,711,,,,clock and reset trees of run 023 merged; slack clocks electrical power ir pass; supply EM and trunk checks pass
signoff-5,2026-12-20,bb13564,signoff,0.739,0.000,0.074,711,0,681560,33032,SIGNOFF PASS from a clean clone (29 groups with the lock) and every own check passes; --release gives SIGNOFF PASS (30 groups); make handoff passes; make handoff-timing matches sign-off at every endpoint but its Liberty view check fails at jtag_tms (9.8 ps)
028-view-timer,2026-12-20,bb13564,handoff,,,,,,,,timing views written with the sign-off timing's choice of arc: the Liberty view check passes on the release 1.1 layout (jtag_tms hold from -9.8 to -1.9 ps at slow)
029-a,2026-12-20,f67e397,eco,0.619,,0.074,,,,,sequencer leaves hung up to two levels higher at the first level that covers the shortfall (an earlier version of the branch script): 122 delay cells removed; 760 hold buffers at the repair against 498; not taken
029-b,2026-12-20,f67e397,eco,,,-0.099,,,,,as 029-a with the onward paths held to the margin (an earlier version of the branch script): hung leaves stayed in place and took long new wires; hold -0.099 ns after the move; the end figures of its ECO were not kept
029-c,2026-12-20,f67e397,eco,0.695,,0.073,,,,,hung leaves moved beside their new driver and planned on one timing: 4 of 30 leaves moved and 30 delay cells removed; 57 more cells and 0.043 ns less setup than release 1.1; not taken
signoff-6,2026-12-20,78d3b04,signoff,0.739,0.000,0.074,711,0,681560,33032,SIGNOFF PASS from a clean clone (29 groups with the lock) and every own check passes; --release gives SIGNOFF PASS (30 groups); layout of release 1.1 (same final DEF); make handoff and make handoff-timing pass with the Liberty view check
030-r9,2026-12-20,8d34b5e,signoff-partial,0.432,,0.086,734,,,33163,reset tree held and its top net driven from the tree's centre (an earlier version of flow/reset_tree.tcl): 15 cells from the synchronizer to every load; slack clocks electrical pass
030-r10,2026-12-20,8d34b5e,signoff-partial,0.391,,0.084,734,,,33631,as r9 with the top buffer beside the reset's driver (an earlier version): 17 cells deep; electrical fails on one SRAM input slew
030-r11,2026-12-20,8d34b5e,signoff-partial,0.654,,0.076,174,,,32718,reset tree held with the synchronizer and its bypass at the tree's centre: 7 cells from the synchronizer to every load; slack clocks electrical power ir pass
signoff-7,2026-12-20,8d34b5e,signoff,0.654,0.000,0.076,174,0,683145,32713,SIGNOFF PASS from a clean clone (29 groups with the lock) and every own check passes; --release gives SIGNOFF PASS (30 groups); make handoff passes; make handoff-timing matches sign-off at every endpoint but its Liberty view check fails at scan_out[3] (5.4 ps against 5); reset-tree candidate not released
030-r12,2026-12-20,c077ce7,eco,0.074,,0.070,,,,,as the reset-tree candidate with small tree cells kept from far macro clock buffers: the two north store macros lose their early source and setup falls to +0.074 ns at the ECO's end; not taken
030-r13,2026-12-20,0754d0c,signoff-partial,0.397,,0.085,,,,,as the reset-tree candidate with a buf_16 on any tree cell that takes a macro clock buffer over 200 um away: flops over 0.3 ns from the mean fall from 89 to 29 (latest 0.308 ns); slack clocks electrical pass; not taken
031-a,2026-12-21,5133621,signoff-partial,0.397,,0.074,,,682750,33167,keep-first ECO on release 1.1.1's routed database with repair at the release's 0.2 ns setup margin: frozen equiv slack clocks electrical pass; worst path through the copied CONFIG decode into u_config.keep_first
031-b,2026-12-21,cb5001b,signoff-partial,0.772,,0.074,,,682910,33181,as 031-a with setup repaired to 0.75 ns: 14 more buffers and 6 patch gates upsized; nets rerouted 969
031-c,2026-12-21,f25b81b,signoff-partial,0.766,,0.074,,,682710,33157,as 031-b with the released clock buffer that drove nothing swept: 133 cells removed; nets rerouted 1000 after two trunk rounds; power ir grid routing pass
signoff-8,2026-12-21,24cec77,signoff,0.766,0.000,0.074,,0,682706,33157,release 1.2: release 1.1.1's database rebuilt and the keep-first ECO applied from a clean clone; SIGNOFF PASS with the ECO's configuration (31 groups with the lock and the frozen check) and every own check passes; --release gives SIGNOFF PASS (32 groups); make handoff and make handoff-timing pass
032-a,2026-12-21,c01b81e,signoff-partial,0.406,,0.087,828,0,710174,34798,release 1.3 from source with 92 spare groups (worst reach 193.9 um) and the dead-cell sweep (0 removed); routed-stage ECO setup margin 0.2 ns; size structure equiv crossings clocks slack electrical placement pass; three tag-window paths under 0.5 ns
032-b,2026-12-21,f70e9ca,signoff-partial,0.614,,0.083,828,0,,,as 032-a with the ECO's setup margin at 0.6 ns: 646 cells changed; slack electrical pass
032-c,2026-12-21,4a9c497,signoff-partial,0.970,,0.090,828,0,,,as 032-a with the ECO's setup margin at 0.75 ns: 1096 cells changed; slack electrical pass; worst paths at the sequencer inputs
signoff-9,2026-12-21,bc90c3e,signoff,0.970,0.000,0.090,828,0,713440,35087,release 1.3: layout from the RTL with keep-first in the source and 92 spare groups; SIGNOFF PASS from a clean clone (30 groups with the lock) and every own check passes (dead cells none; worst spare reach 193.9 um); --release gives SIGNOFF PASS (31 groups); make handoff and make handoff-timing pass (no port short enough for the drivers' bound)
033-a,2026-12-21,6e1071f,signoff-partial,0.970,,0.090,,,,,release 1.4 metal-only ECO on release 1.3: 46 pins moved on spare groups g37 g76 g28 and 40 nets routed with the other 35179 held; lock design frozen equiv electrical slack pass; 0 cells added removed moved or resized; 40 nets rerouted
033-b,2026-12-21,6e1071f,signoff-partial,,,,,0,713440,,same layout: drc lvs antenna routing placement macros grid crossings clocks size structure rtl frozen pass
033-c,2026-12-21,35374a5,signoff-partial,,,,,,,,same layout with the STATUS bench phase: bench coverage mutants gatesim power ir corners parasitics sdc constrained exceptions pass; 127.44 mW; IR 0.23%; faults 3 of 5 (a status_no_stop left out of the reset and a TIMEOUT next to a STATUS record survive); 5 of 5 at 7331621 with the reset mutant moved to the reset check and a PROTOCOL one added
signoff-10,2026-12-21,f7169c3,signoff,0.970,0.000,0.090,,0,713440,35087,release 1.4: metal-only ECO on release 1.3 (CTRL[4] status_no_stop on spare groups g37 g76 g28; 0 cells added removed moved or resized; 40 nets rerouted); SIGNOFF PASS from a fresh clone (31 groups with the lock and the frozen table) and every own check passes (port-inputs recorded as in 1.3); --release gives SIGNOFF PASS (32 groups); make handoff and make handoff-timing pass
035-r1,2026-12-21,158694e,route,,,,331,,,,release 1.5 first layout: port cells and clock roots at their pins; SRAM branches through buffers of their own; core reset tree of r11 with leaves of seven; stopped in detailed routing (core_rst_n and test_mode cells 1105 and 806 um from their pins; out of their placement regions)
035-r2,2026-12-21,158694e,signoff-partial,0.554,,0.076,309,,,,port cells join the region at their spot; electrical fails (0.46 pF detours); 176 core flops over 0.3 ns late (clock gate 1.2 mm from its driver); SRAM lead 0.097 to 0.840 ns; reset loads 19 cells deep; recovery +2.074 ns
035-r3,2026-12-21,158694e,signoff-partial,-3.429,,0.064,997,,,,far clock gates on a buffer of their own; reset tree keeps macro gaps apart; recovery -3.429 ns on the capture reset (a chain of over 40 repair buffers); 30 flops to +0.376 ns; SRAM 0.490 to 0.811 ns; reset depth 18
035-r4,2026-12-21,158694e,signoff-partial,0.572,,-0.007,1284,,,,capture reset a planned tree and the synchronizer paths held; electrical and clocks pass; core flops -0.198 to +0.253 ns; reset loads all 11 cells deep; recovery at or above 1.4's; removal -0.007 ns at the capture synchronizer in shift; SRAM 0.270 to 0.899 ns
035-r5,2026-12-21,c05566e,route,,,,1284,1942,,,r4 with SRAM clock buffers sized on the extracted wires in the routed-stage ECO; the trunk check still failed after twelve rounds and one detailed route left 1942 violations; the sizing step left out
035-r6,2026-12-21,c05566e,route,,,,,,,,first release run from a clean clone: the routed-stage ECO stopped with the clock trunk check still failing after twelve rounds
035-r7,2026-12-21,f247581,route,,,,,,,,second release run from a clean clone with twenty rounds allowed: stopped the same way after twenty; one to three gated capture-clock trunks a round from round 13
036-a,2026-12-22,33f2dab,signoff-partial,0.970,,0.090,,,,,release 1.4.1 metal-only ECO on release 1.4: spare_g18_flop0 as the overflow toggle's third stage; 4 pins moved and 5 nets routed with the other 35214 held; crossings frozen equiv electrical slack pass; goals wanted the bench and size figures that the partial run did not make
signoff-11,2026-12-22,93ab0c3,signoff,0.970,0.000,0.090,,0,713440,35087,release 1.4.1: metal-only ECO on release 1.4 (third stage of the overflow toggle's synchronizer on spare_g18_flop0; 0 cells added removed moved or resized; 5 nets rerouted); make signoff --record at 9d9d0c0 from a clean clone on a new machine: SIGNOFF PASS (31 groups with the lock and the frozen table) and every own check passes (capture reset test included; port-inputs recorded as in 1.3); --release at 93ab0c3 gives SIGNOFF PASS (32 groups); make handoff and make handoff-timing pass
signoff-12,2026-12-23,b02d1c5,signoff,0.886,0.000,0.066,220,0,712453,34286,main's layout (release 1.5 not released) from an empty build: routed-stage ECO with two delay cells on each synchronizer reset net; trunk rounds passed after 2; SIGNOFF PASS (31 groups with the lock); own checks pass but check-tree (SRAM clocks of u_store.u_msk1 0.422 and u_store.u_msk3 0.787 ns against 0.45 to 0.75); 279 of 281 sequencer inputs with a delay cell; releases 1.4 and 1.4.1 signed off again at 93ab0c3 by make signoff-release (SIGNOFF PASS and every own check)
signoff-13,2026-12-23,47374b9,signoff,0.886,0.000,0.066,,0,712453,34286,whole make signoff from a clean clone with an empty build in 2 h 14 min; release tree written beside the checkout: tests/release_lock.sh passes (lock 1 of 1 for cowfish_tcu-eco and cowfish_tcu-overflow; fails on the tree under build/ and with one limit changed); main SIGNOFF PASS (31 groups with the lock) with the figures of signoff-12 and check-tree open as before; releases 1.3 1.4 1.4.1 rebuilt with their checksums and 1.4 and 1.4.1 SIGNOFF PASS (32 groups each with the lock) and every own check; ended OPEN on check-tree
