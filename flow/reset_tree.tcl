source [file join $::env(FLOW_DIR) scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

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
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} { return 1 }
    }
    return 0
}

# ZONES
# Loads between two macros of one stack reach each other only round the stack's end, so
# the lower levels of the tree never mix gaps. A point's zone is the stack above and below
# it, by the macros over its column and how many of them lie below it.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc zone_of {x y} {
    set below 0
    set left ""
    foreach box $::macro_boxes {
        lassign $box xmin ymin xmax ymax
        if {$x < $xmin || $x > $xmax} continue
        if {$ymax <= $y} { incr below }
        if {$left eq "" || $xmin < $left} { set left $xmin }
    }
    expr {$left eq "" ? "open" : "$left:$below"}
}

proc zone_groups {items size} {
    set zones {}
    foreach item $items { dict lappend zones [zone_of [lindex $item 1] [lindex $item 2]] $item }
    set groups {}
    dict for {zone members} $zones { lappend groups {*}[split_groups $members $size] }
    return $groups
}

# A buffer that drives several zones stands beside the stack, off the nearer side.
proc beside_stack {x y} {
    set left ""
    set right ""
    foreach box $::macro_boxes {
        lassign $box xmin ymin xmax ymax
        if {$x < $xmin || $x > $xmax} continue
        if {$left eq "" || $xmin < $left} { set left $xmin }
        if {$right eq "" || $xmax > $right} { set right $xmax }
    }
    if {$left eq ""} { return $x }
    set core [[ord::get_db_block] getCoreArea]
    set step [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    if {$x - $left < $right - $x && $left - $step > [$core xMin]} { return [expr {$left - $step}] }
    if {$right + $step < [$core xMax]} { return [expr {$right + $step}] }
    return [expr {$left - $step}]
}

# A buffer or inverter that repair inserted, which carries no synthesis name
proc repair_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return 0 }
    expr {![regexp {^_[0-9]+_$} [$inst getName]]}
}

proc reset_tree {clock sync prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # RESET NET
    # A clock's reset is the net that reaches the most reset pins of its flops. Left to
    # design repair the core reset became a chain of some 25 buffers in series to the far
    # loads, and the capture reset one of over 40 (run 035, r3), so each is built here as a
    # tree of at most eight loads a net, from the synchronizer's output towards its loads,
    # before that repair runs.
    # A reset pin counts for the highest net of its own polarity above the buffers and
    # inverters that repair inserted on its way, since the repair at the floorplan may
    # already have split a reset into nets of eight, with buffers or inverter pairs. Only
    # cells without a synthesis name (_N_) are climbed, so the nets that synthesis made
    # stay the roots.
    set counts {}
    foreach inst [$block getInsts] {
        set reset [$inst findITerm RESET_B]
        if {$reset eq "NULL" || [$reset getNet] eq "NULL"} continue
        if {[clock_source $inst] ne $clock} continue
        set net [$reset getNet]
        set top $net
        set inverted 0
        while {1} {
            set driver [net_driver $net]
            if {$driver eq "NULL"} break
            set cell [$driver getInst]
            if {![repair_buffer $cell]} break
            set input [[$cell findITerm A] getNet]
            if {$input eq "NULL"} break
            set net $input
            if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} { set inverted [expr {!$inverted}] }
            if {!$inverted} { set top $net }
        }
        dict incr counts [$top getName]
    }
    if {![dict size $counts]} { utl::error FLW 990 "no $clock flop has a reset net" }
    set root [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]]
    if {[net_driver $root] eq "NULL"} { utl::error FLW 991 "the $clock reset net [$root getName] has no driver" }

    # Buffers that synthesis left on the net, and the buffers and inverter pairs of repair,
    # are taken out, so that their loads join the tree.
    set pending [list [list $root 0]]
    set sinks {}
    set earlier {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || ([string match sg13g2_inv_* $master] && [repair_buffer $inst])} {
                lappend earlier $inst
                set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
                set flip [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
                if {$output ne "NULL"} { lappend pending [list $output $flip] }
                continue
            }
            if {$inverted} { utl::error FLW 989 "[$inst getName] takes the $clock reset inverted" }
            lappend sinks $iterm
        }
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root} { $iterm connect $root }
    }
    foreach inst $earlier {
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
    }

    # TREE
    # Leaves use buf_4 and drive seven loads at most, so that a spare flop taken by a later
    # metal-only ECO finds a free slot at the same depth. The next level uses buf_8 and
    # every level above it buf_16. A buffer stands at the centre of its loads, or at its
    # nearest load where that centre falls on a macro. Legalization finds its row.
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
        set groups [expr {$level <= 2 ? [zone_groups $items [expr {$level == 1 ? 7 : 8}]] : [split_groups $items 8]}]
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
            set zones [lsort -unique [lmap item $group {zone_of [lindex $item 1] [lindex $item 2]}]]
            if {[llength $zones] > 1 && [zone_of $x $y] ne "open"} { set x [beside_stack $x $y] }
            if {[inside_macro $x $y]} {
                set nearest [lindex [lsort -integer -index 0 [lmap item $group {
                    list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]
                }]] 0]
                lassign $nearest distance x y
            }
            set buffer [odb::dbInst_create $block $master "${prefix}_buffer_${level}_$count"]
            set net [odb::dbNet_create $block "${prefix}_${level}_$count"]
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
    utl::info FLW 992 "$clock reset [$root getName]: $loads loads on a tree of $buffers buffers in $level levels, [llength $earlier] earlier buffers removed"

    # HELD TREE
    # Design repair reshaped the tree into paths of up to 17 cells (run 023), so the tree's
    # buffers and nets are held through every later repair. A buf_16 of its own drives the
    # top net from the centre of the top buffers. The synchronizer, the scan bypass and the
    # cells between them and the tree move there too: left where the placer put them, 0.8 mm
    # away, the net from them to the tree became a chain of nine buffers (run 030).
    set master [$db findMaster sg13g2_buf_16]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / double([llength $items]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / double([llength $items]))}]
    if {[inside_macro $x $y]} {
        lassign [lindex [lsort -integer -index 0 [lmap item $items {
            list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] [lindex $item 1] [lindex $item 2]
        }]] 0] distance x y
    }
    set source_cells {}
    foreach inst [$block getInsts] {
        if {[string match $sync.* [$inst getName]]} { lappend source_cells $inst }
    }
    set driver [[net_driver $root] getInst]
    while {$driver ni $source_cells} {
        lappend source_cells $driver
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        # Towards the synchronizer: a cell of it first, then buffers, inverters and the
        # bypass multiplexer, but never a buffer at the reset port
        set next ""
        foreach net $inputs {
            set upstream [net_driver $net]
            if {$upstream eq "NULL"} continue
            set cell [$upstream getInst]
            if {$cell in $source_cells} {
                set next $cell
                break
            }
            set at_port 0
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set at_port 1 }
            }
            if {!$at_port && [regexp {^sg13g2_(buf|inv|mux2)_} [[$cell getMaster] getName]]} { set next $cell }
        }
        if {$next eq ""} break
        set driver $next
    }

    # The walk above takes one input of each cell, and an inverter on the other way from the
    # synchronizer stayed 1 mm off, behind a chain of eleven repair buffers (run 035, r2).
    # Every buffer, inverter and multiplexer between the synchronizer's output and the tree
    # joins the cells that move.
    set pending {}
    foreach inst $source_cells {
        set output [$inst findITerm Q]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq $root || [llength [$net getITerms]] > 4} continue
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {![$iterm isInputSignal] || $cell in $source_cells} continue
            if {![regexp {^sg13g2_(buf|inv|mux2)_} [[$cell getMaster] getName]]} continue
            lappend source_cells $cell
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    foreach inst $source_cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set top [odb::dbInst_create $block $master ${prefix}_buffer_top]
    set top_net [odb::dbNet_create $block ${prefix}_top]
    foreach item $items { [lindex $item 0] connect $top_net }
    [$top findITerm A] connect $root
    [$top findITerm X] connect $top_net
    $top setLocation [expr {$x - [$master getWidth] / 2}] $y
    $top setPlacementStatus PLACED
    set held 0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_buffer_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
        incr held
    }

    # The nets from the synchronizer to the top buffer are held too. Left free, the scan
    # path that shares the synchronizer's output was buffered in series with the reset,
    # eleven repair buffers between the synchronizer and the tree (run 035, r3), so every
    # other load of those nets moves to a buffer of its own beside the driver.
    set side_master [$db findMaster sg13g2_buf_4]
    set sides 0
    set path_nets [list $root]
    foreach inst $source_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend path_nets [$iterm getNet] }
        }
    }
    foreach net [lsort -unique $path_nets] {
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ni $source_cells && [$iterm getInst] ne $top} { lappend others $iterm }
        }
        if {[llength $others]} {
            set side [odb::dbInst_create $block $side_master ${prefix}_side_buf_$sides]
            set side_net [odb::dbNet_create $block ${prefix}_side_$sides]
            foreach iterm $others { $iterm connect $side_net }
            [$side findITerm A] connect $net
            [$side findITerm X] connect $side_net
            $side setLocation $x $y
            $side setPlacementStatus PLACED
            incr sides
        }
        $net setDoNotTouch 1
    }
    global_connect
    set micron [$block getDbUnitsPerMicron]
    utl::info FLW 993 "$clock reset [$root getName]: $held tree buffers and their nets held, the top net driven from ([format %.1f [expr {double($x) / $micron}]], [format %.1f [expr {double($y) / $micron}]]) um, with [join [lsort [lmap inst $source_cells {$inst getName}]] {, }] beside it, [llength [lsort -unique $path_nets]] nets between them held, $sides side loads buffered"
}

reset_tree core_clk u_core_reset core_reset
reset_tree cap_clk u_cap_reset cap_reset
