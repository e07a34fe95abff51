source [file join $::env(FLOW_DIR) scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# CORE RESET NET
# The core reset is the net that reaches the most reset pins of core-clock flops. Left
# to design repair it became a chain of some 25 buffers in series to the far loads, so
# it is built here as a tree of at most eight loads a net, from the synchronizer's
# output towards its loads, before that repair runs.
set counts {}
foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
    if {[clock_source $inst] ne "core_clk"} continue
    dict incr counts [[$reset getNet] getName]
}
if {![dict size $counts]} { utl::error FLW 990 "no core-clock flop has a reset net" }
set root [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
if {[net_driver $root] eq "NULL"} { utl::error FLW 991 "the core reset net [$root getName] has no driver" }

# Buffers that synthesis left on the net are taken out, so that their loads join the tree.
set pending [list $root]
set sinks {}
set earlier {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend earlier $inst
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend pending $output }
            continue
        }
        lappend sinks $iterm
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne $root} { $iterm connect $root }
}
foreach inst $earlier {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
}

# GROUPS
# Loads are cut in two along the longer side of their box, with both halves holding
# whole groups of eight, until each group has eight loads or fewer.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {round([llength $items] * double($groups / 2) / $groups)}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [split_groups [lrange $sorted $cut end] $size]
}

proc inside_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

# TREE
# Leaves use buf_4, the next level buf_8 and every level above it buf_16. A buffer
# stands at the centre of its loads, or at its nearest load where that centre falls on
# a macro. The placement's legalization finds its row.
set items {}
foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
}
set loads [llength $items]
set level 0
set buffers 0
while {[llength $items] > 8} {
    incr level
    set master [$db findMaster [lindex {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [expr {min($level, 3) - 1}]]]
    set next {}
    set count 0
    foreach group [split_groups $items 8] {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        if {[inside_macro $x $y]} {
            set nearest [lindex [lsort -integer -index 0 [lmap item $group {
                list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]
            }]] 0]
            lassign $nearest distance x y
        }
        set buffer [odb::dbInst_create $block $master "core_reset_buffer_${level}_$count"]
        set net [odb::dbNet_create $block "core_reset_${level}_$count"]
        [$buffer findITerm X] connect $net
        foreach item $group { [lindex $item 0] connect $net }
        [$buffer findITerm A] connect $root
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr count
        incr buffers
    }
    set items $next
}

global_connect
utl::info FLW 992 "core reset [$root getName]: $loads loads on a tree of $buffers buffers in $level levels, [llength $earlier] earlier buffers removed"
