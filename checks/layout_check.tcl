set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set faults 0
proc fault {text} {
    puts "FAULT: $text"
    incr ::faults
}

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef $sram/lef/$macro.lef }
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# Every name or pattern in an SDC query must find something on its own, so a renamed
# port, pin or cell stops the check even inside a list that finds other objects.
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {[llength $patterns] == 0} {
            set found [unchecked_QUERY {*}$options]
            if {![llength $found]} { error "QUERY $args matches nothing" }
            return $found
        }
        set found {}
        foreach pattern $patterns {
            set some [unchecked_QUERY {*}$options $pattern]
            if {![llength $some]} { error "QUERY $pattern matches nothing" }
            lappend found {*}$some
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(SDC)} message]} {
    fault "$::env(SDC): $message"
}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename unchecked_$query $query
}

set unconstrained [with_output_to_variable text { check_setup -unconstrained_endpoints }]
if {[string trim $text] ne ""} {
    fault "unconstrained endpoints in $::env(SDC):\n[string range $text 0 2000]"
}

# MACROS
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} { fault "$name is off the 5 nm manufacturing grid" }
    foreach other $placed {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fault "$name overlaps $other_name"
        }
    }
    lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $placed] != 11} { fault "[llength $placed] macros, not 11" }

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# Before legalization the cells sit off the rails, so only the grid itself is checked.
set legal [expr {![catch {check_placement} message]}]
foreach net {VDD VSS} {
    if {[llength [[$block findNet $net] getBTerms]] == 0} { fault "$net has no pin" }
    set scope [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$scope} message]} { fault "$net grid: $message" }
}

if {$faults} {
    puts "LAYOUT CHECK FAILED: $faults fault(s) in $::env(DEF) with $::env(SDC)"
    exit 1
}
puts "layout check passed: $::env(DEF) with $::env(SDC)"
