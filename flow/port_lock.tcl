source [file join $::env(FLOW_DIR) scan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The site at the core's edge in front of a pin, for a cell of the given master
proc edge_spot {bterm master} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    list $x $y
}

# Legalization keeps a region's members inside it and every other cell outside, so a
# cell at a pin joins the region around that spot, or leaves its own.
proc join_region {inst x y} {
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group removeInst $inst }
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                return
            }
        }
    }
}

proc pin_distance {bterm iterm} {
    set box [$bterm getBBox]
    set pin [$iterm getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}
}

# PORT CELLS HELD
# The one cell on each port's net is locked where legalization put it, in front of its
# pin, and its distance from the pin is logged.
proc lock_port_cells {skip} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set worst {0 none}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[llength $iterms] != 1} {
            utl::error FLW 956 "port [$bterm getName] has [llength $iterms] cells on its net"
        }
        set iterm [lindex $iterms 0]
        [$iterm getInst] setPlacementStatus LOCKED
        set distance [expr {[pin_distance $bterm $iterm] / double($dbu)}]
        if {$distance > [lindex $worst 0]} { set worst [list $distance [$bterm getName]] }
        incr count
    }
    utl::info FLW 957 "$count port cells locked, farthest [format %.1f [lindex $worst 0]] um from its pin ([lindex $worst 1])"
}
