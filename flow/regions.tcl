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
