# TIE SHARING
# Flops without a reset, the macros' delay and unused enable pins and a few constant
# registers take their constant from a tie cell. One cell serves at most eight loads
# near each other. Before placement the loads are grouped by name, which keeps the bits
# of a register together; after global placement they are grouped again by place.
# Ties on ports stay single, since the scan stitch takes scan_out off its tie. Design
# repair later gives each SRAM input a tie of its own again, beside its pin.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set loads_per_tie 8
set bin [expr {60 * $dbu}]

proc tie_load_place {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set any_placed 0
foreach {master_name pin_name} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set master [$db findMaster $master_name]
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lappend loads $iterm
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Groups of loads in sort order: by name before placement, else by place within
    # square bins, north along each bin.
    set keyed {}
    foreach iterm $loads {
        if {[[$iterm getInst] isPlaced]} {
            lassign [tie_load_place $iterm] x y
            lappend keyed [list [expr {$x / $bin}] [expr {$y / $bin}] $y [$iterm getName] $iterm]
        } else {
            lappend keyed [list 0 0 0 [$iterm getName] $iterm]
        }
    }
    set keyed [lsort -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set groups {}
    set group {}
    set group_bin {}
    foreach entry $keyed {
        set entry_bin [lrange $entry 0 1]
        if {[llength $group] == $loads_per_tie || ([llength $group] && $entry_bin ne $group_bin)} {
            lappend groups $group
            set group {}
        }
        lappend group [lindex $entry 4]
        set group_bin $entry_bin
    }
    if {[llength $group]} { lappend groups $group }

    set count 0
    foreach group $groups {
        set tie [odb::dbInst_create $block $master "tie_${master_name}_$count"]
        set net [odb::dbNet_create $block "tie_${master_name}_${count}_net"]
        [$tie findITerm $pin_name] connect $net
        set xs {}
        set ys {}
        foreach iterm $group {
            $iterm connect $net
            if {[[$iterm getInst] isPlaced]} {
                lassign [tie_load_place $iterm] x y
                lappend xs $x
                lappend ys $y
            }
        }
        # A new tie stands at the middle of its loads; legalization moves it onto a site.
        if {[llength $xs]} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set any_placed 1
        }
        incr count
    }
    utl::info FLW 950 "[llength $loads] loads of $master_name share $count tie cells"
}

# The supply rules exist once the grid is built.
if {$any_placed} { global_connect }
