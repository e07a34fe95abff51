# CAPTURE STRIP
# The capture domain and the FIFO's read side are held to the east strip, between the
# store column and the lane pins. Left free, the placer drew the FIFO storage into the
# west strip beside the framer and the tag window, and every lane input crossed the
# store channels on its way there.
source [file join $::env(FLOW_DIR) scan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set column_right 0
set column_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_store.* [$inst getName]]} continue
    set box [$inst getBBox]
    set column_right [expr {max($column_right, [$box xMax])}]
    set column_bottom [expr {min($column_bottom, [$box yMin])}]
}
if {$column_right == 0} { utl::error FLW 980 "no store macro found" }

# The strip starts one channel's width east of the column, so the column's own pins
# keep their landing room, and runs from the column's south end to the core's top.
set gap [expr {20 * $dbu}]
set strip [list [expr {$column_right + $gap}] $column_bottom [$core xMax] [$core yMax]]

# MEMBERS
# Every register and clock gate behind cap_clk, and every cell of the FIFO, whose read
# multiplexer and output register face the lane data across the strip.
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match u_fifo.* [$inst getName]]} {
        dict set members [$inst getName] $inst
        continue
    }
    if {[$inst findITerm CLK] eq "NULL"} continue
    if {[clock_source $inst] eq "cap_clk"} { dict set members [$inst getName] $inst }
}
set registers [dict size $members]

# The logic in front of each member, back to the registers, ports and wide nets that
# feed it. Wide nets (resets, scan enable, pointers) are left to the placer.
set widest 16
set pending [dict values $members]
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $widest} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match sg13g2_tie* [$master getName]]} continue
        if {[dict exists $members [$source getName]]} continue
        dict set members [$source getName] $source
        lappend pending $source
    }
}

set region [odb::dbRegion_create $block capture_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$strip
set group [odb::dbGroup_create $region capture_strip]
set area 0
foreach inst [dict values $members] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set strip_area [expr {([lindex $strip 2] - [lindex $strip 0]) * double([lindex $strip 3] - [lindex $strip 1])}]
utl::info FLW 981 "capture strip [lmap edge $strip {format %.1f [expr {$edge / double($dbu)}]}]: $registers registers and [expr {[dict size $members] - $registers}] logic cells, [format %.0f [expr {$area / $dbu / $dbu}]] um2, [format %.1f [expr {100 * $area / $strip_area}]]% of the strip"

# SEQUENCER EDGE
# The sequencer's input registers and its ready and fail registers stand in a column
# along the west edge, each with its port buffer, since the 65% budget leaves an input
# little beyond its wire and a flop. The column starts above the fail-log stack, where
# the first sequencer pins are.
set stack_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_log.* [$inst getName]]} {
        set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    }
}
set column [list [$core xMin] [expr {$stack_top + $gap}] [expr {[$core xMin] + 30 * $dbu}] [$core yMax]]

proc edge_cells {net direction} {
    set found {}
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {$direction eq "in" && ![$iterm isInputSignal]} continue
            if {$direction eq "out" && ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} { return [lappend found $inst] }
            if {![string match sg13g2_buf_* [$master getName]]} continue
            lappend found $inst
            set pin [expr {$direction eq "in" ? "X" : "A"}]
            set next [[$inst findITerm $pin] getNet]
        }
        set net $next
    }
    return {}
}

set column_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match seq_* $name]} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
    set cells [edge_cells [$bterm getNet] $direction]
    if {![llength $cells]} { utl::error FLW 982 "$name reaches no register through buffers" }
    foreach inst $cells { dict set column_cells [$inst getName] $inst }
}
set region [odb::dbRegion_create $block sequencer_edge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$column
set group [odb::dbGroup_create $region sequencer_edge]
foreach inst [dict values $column_cells] { $group addInst $inst }
utl::info FLW 983 "sequencer edge [lmap edge $column {format %.1f [expr {$edge / double($dbu)}]}]: [dict size $column_cells] registers and port buffers"
