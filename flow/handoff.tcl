set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(HANDOFF)
set design cowfish_tcu

# LIBRARIES
# A timing view loads its own corner alone: with several loaded, the fast view would
# take the slow corner's clock to output. A mode's constraints load slow and fast, so
# that each port budget counts from a register near the mean clock arrival at both.
set views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ {typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $views $corner] cells macros
    read_liberty -corner $corner $kit/lib/sg13g2_stdcell_$cells.lib
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $sram/lib/${macro}_$macros.lib
    }
}

# DESIGN
# The parasitics come from the extraction of the same layout, one file a corner.
read_db $::env(DB)
foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# MODE CONSTRAINTS
# Written flat, with every sourced file and helper resolved. With two corners loaded,
# write_sdc names the slow library in each set_driving_cell, and a session with the
# fast library alone stops at that line, so the name is dropped.
if {[info exists ::env(MODE)]} {
    set sdc $out/$::env(MODE).sdc
    write_sdc -digits 6 -no_timestamp $sdc.part
    set stream [open $sdc.part]
    set text [read $stream]
    close $stream
    set stream [open $sdc w]
    puts -nonewline $stream [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $stream
    file delete $sdc.part
    exit
}

# TIMING VIEW
# The functional constraints without driving cells, since write_timing_model would
# count the clock port's driver into every arc. A load set by the constraints is
# timed only once the parasitics are read again.
read_spef $out/${design}_$corners.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corners $out/${design}_$corners.lib
if {$corners ne "typ"} {
    exit
}

# NETLIST
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/$design.v

# ABSTRACT
# The abstract blocks each layer over the whole die, its own pins included, where the
# chip's wires and TopVia2 cuts would meet an obstruction. Each layer's obstruction is
# cut back to the layer's spacing around its pins.
write_abstract_lef -bloat_occupied_layers $out/$design.lef.whole
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set open {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set gap [$layer getSpacing]
            dict lappend open [$layer getName] [odb::newSetFromRect [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
        }
    }
}

set stream [open $out/$design.lef.whole]
set text [read $stream]
close $stream
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text whole section]} {
    error "no obstructions in $out/$design.lef.whole"
}
set obstructions "\n  OBS\n"
foreach layer [regexp -all -inline {LAYER \S+} $section] {
    set name [lindex $layer 1]
    set shapes [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {[dict exists $open $name]} {
        set shapes [odb::subtractSet $shapes [odb::orSets [dict get $open $name]]]
    }
    append obstructions "    LAYER $name ;\n"
    foreach rect [odb::getRectangles $shapes] {
        append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
            [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]]
    }
}
append obstructions "  END\n"
set stream [open $out/$design.lef w]
puts -nonewline $stream [string map [list $whole $obstructions] $text]
close $stream
file delete $out/$design.lef.whole
