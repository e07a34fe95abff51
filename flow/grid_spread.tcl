# METAL5 SPREAD
# pdngen draws Metal5 in every slot between two rails. The plan's straps (every third
# slot of a net) stay whole. The others stay where the taps' current spreads and where
# signals need little Metal5: across the core in the macros' rows, between the TopMetal1
# straps within 110 um of the centre line, and east of the store column. In the
# channels and the bands between the macros they are cut back, with their vias, because
# those hold most of the Metal5 signal wiring. The sizing is derived in the plan's
# section on the power grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set plan_pitch [expr {round(22.68 * $dbu)}]
set first_slot [expr {[$core yMin] + round(1.89 * $dbu)}]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set zone [expr {round(110.0 * $dbu)}]
set metal5 [[ord::get_db_tech] findLayer Metal5]

set macro_rows {}
set log_rows {}
set store_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macro_rows [list [$box yMin] [$box yMax]]
    if {[string match u_store.* [$inst getName]]} { set store_east [expr {max($store_east, [$box xMax])}] }
    if {[string match u_log.* [$inst getName]]} { lappend log_rows [list [$box yMin] [$box yMax]] }
}
set log_rows [lsort -integer -index 0 $log_rows]

# TopMetal1 straps of each net, by their centre lines.
set top_straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            dict lappend top_straps $name [list [$wire xMin] [$wire xMax]]
        }
    }
}

# Spans of x where a strap of this net at this height stays. A span runs from the far
# edge of one TopMetal1 strap of its net to that of another, so that it is fed at both
# ends and its vias keep their enclosure. The fail-log channel, whose mouth lies on the
# centre line and carries every net of the channel, keeps the plan's mesh.
proc kept_spans {name y low high} {
    upvar macro_rows macro_rows log_rows log_rows centre centre zone zone store_east store_east top_straps top_straps
    foreach row $macro_rows {
        if {$y > [lindex $row 0] && $y < [lindex $row 1]} { return [list [list $low $high]] }
    }
    set in_log_channel [expr {$y > [lindex $log_rows 0 1] && $y < [lindex $log_rows end 0]}]
    set zone_start {}
    set zone_end {}
    set east_start {}
    foreach strap [dict get $top_straps $name] {
        lassign $strap left right
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $centre) <= $zone} {
            if {$zone_start eq {} || $left < $zone_start} { set zone_start $left }
            if {$zone_end eq {} || $right > $zone_end} { set zone_end $right }
        }
        if {$middle >= $store_east && ($east_start eq {} || $left < $east_start)} { set east_start $left }
    }
    set kept {}
    if {!$in_log_channel && $zone_start ne {}} {
        lappend kept [list [expr {max($zone_start, $low)}] [expr {min($zone_end, $high)}]]
    }
    if {$east_start ne {} && $east_start < $high} { lappend kept [list [expr {max($east_start, $low)}] $high] }
    return $kept
}

proc inside_spans {x spans} {
    foreach span $spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
    }
    return 0
}

set cut 0
set removed_vias 0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set plan_offset [expr {$name eq "VDD" ? $plan_pitch / 2 : 0}]
    foreach swire [$net getSWires] {
        set extra {}
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $metal5 || [$wire getDX] < [$wire getDY]} continue
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            set slot [expr {($y - $first_slot - $plan_offset) % $plan_pitch}]
            if {$slot == 0} continue
            lappend extra [list $wire $y [$wire yMin] [$wire yMax] [$wire xMin] [$wire xMax]]
        }
        set spans_at {}
        foreach strap $extra {
            lassign $strap wire y y0 y1 x0 x1
            set spans [kept_spans $name $y $x0 $x1]
            dict set spans_at $y [list $y0 $y1 $spans]
            odb::dbSBox_destroy $wire
            foreach span $spans {
                odb::dbSBox_create $swire $metal5 [lindex $span 0] $y0 [lindex $span 1] $y1 STRIPE
            }
            incr cut
        }
        set doomed {}
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            if {$via eq "NULL"} { set via [$wire getTechVia] }
            if {[$via getBottomLayer] ne $metal5 && [$via getTopLayer] ne $metal5} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            dict for {strap_y strap} $spans_at {
                lassign $strap y0 y1 spans
                if {$y < $y0 || $y > $y1} continue
                if {![inside_spans $x $spans]} { lappend doomed $wire }
                break
            }
        }
        foreach wire $doomed { odb::dbSBox_destroy $wire }
        incr removed_vias [llength $doomed]
    }
}
utl::info FLW 931 "Metal5 spread: $cut straps off the plan pitch, $removed_vias of their vias removed where they are cut back"
