# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, a uniform Metal5 mesh running east-west and TopMetal1 straps running
# north-south. The supply pins are five taps per rail on the centre pair of TopMetal1
# straps (added after pdngen), so the grid itself makes no pins.
# Metal5: 1.38 um every 22.68 um (6 rows) is 6.1% of the area per rail. From 1.4 um up
# Metal5 falls under the two-cut rule and pdngen leaves the rails beside each strap
# without vias, so the mesh is many narrow straps. Each runs midway between two rails,
# clear of the rails' via stacks up to TopMetal1; the offset counts to its centre line.
# At 1.2 um the straps passed 0.2 um from those stacks' Metal5 pads, a spacing fault.
# TopMetal1: 4.4 um carries a tap's current north and south at the derated limit with
# margin; one VDD/VSS pair every 150 um, placed so that a pair straddles the centre line.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.38 -spacing 9.96 -pitch 22.68 -offset 1.89
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double([$block getDbUnitsPerMicron])}]
set top_width 4.4
set top_spacing 10.0
set top_pitch 150.0
set first_vdd [expr {fmod($core_width / 2.0 - $top_width - $top_spacing / 2.0, $top_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -spacing $top_spacing \
    -pitch $top_pitch -offset $first_vdd -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAMs bring VDD!, VDDARRAY! and VSS! up as Metal4 stripes. Metal5 straps across
# them every 21 um per rail reach the shorter VDD! stretch of either macro in both
# orientations, and TopMetal1 joins them from above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.6 -spacing 7.9 -pitch 21.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
