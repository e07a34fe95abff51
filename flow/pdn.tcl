# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, Metal5 straps running east-west and TopMetal1 straps running north-south.
# The supply pins are five taps per rail on the centre pair of TopMetal1 straps (added
# after pdngen), so the grid itself makes no pins.
# Metal5 is drawn in every slot midway between two rails, 1.38 um every 7.56 um, and
# the hook after pdngen cuts back the straps outside the plan's 22.68 um pitch wherever
# signals need the tracks (see grid_spread.tcl). From 1.4 um Metal5 falls under the
# two-cut rule and pdngen leaves the rails beside each strap without vias, so the mesh
# is many narrow straps, each clear of the rails' via stacks up to TopMetal1. The offset
# counts to a strap's centre line.
# TopMetal1: one VDD/VSS pair every 75 um, placed so that a pair straddles the centre
# line. Each strap is 20 um wide, which gives every Metal5 crossing 23 TopVia1 cuts in
# a row. The rails reach the grid only through the via stacks under these straps, since
# the Metal5 mesh runs beside them and never crosses one, so the pitch sets how far a
# rail carries its current. The stacks keep 11 columns (4.4 um), so a wide strap blocks
# no more vertical tracks than a narrow one.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.38 -spacing 2.40 -pitch 7.56 -offset 1.89
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([$block getDbUnitsPerMicron])}]
set top_width 20.0
set top_spacing 10.0
set top_pitch 75.0
set first_vdd [expr {fmod($core_width / 2.0 - ($top_width + $top_spacing) / 2.0, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $first_vdd -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 11
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# EDGE STRAPS
# The rails end 43 to 73 um beyond the outermost TopMetal1 strap of their net, where the
# sequencer column and the capture strip's lane registers sit, and those ends are fed
# from one side only. A Metal4 strap of each net along each side of the core feeds them
# from the Metal5 mesh.
add_pdn_stripe -grid core -layer Metal4 -width 1.6 -spacing 1.6 -pitch [expr {$core_width - 8.0}] \
    -offset 1.0 -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# MACRO GRIDS
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes. The core mesh runs on
# over them, and each crossing of a strap and a stripe gets a via; at 22.68 um a net's
# straps cross even the 38.8 um VDD! stretches of the log macros. A separate Metal5 grid
# over each macro would end at the macro's edge, and the whole east-west spread of the
# supply beside the store column would then squeeze through its channels.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
