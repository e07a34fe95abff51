# DEAD CELLS
# A cell whose outputs reach no load is removed, and so in turn is its driver if that
# leaves it without a load. Spares, ties and cells without outputs (fill, decap,
# antenna diodes) stay. The tree builder left one such clock buffer in release 1.1.1.
# Returns the nets that lost a pin, for routing again on a routed database.
proc remove_dead_cells {} {
    set block [ord::get_db_block]
    set touched {}
    set removed 0
    while {1} {
        set dead {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match spare_g* [$inst getName]]} continue
            if {[regexp {^sg13g2_(fill|decap|tie|antenna)} [$master getName]]} continue
            set outputs 0
            set loads 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                incr loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst && [$other isInputSignal]} { incr loads }
                }
            }
            if {$outputs && !$loads} { lappend dead $inst }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            utl::info FLW 985 "dead cell [$inst getName] ([[$inst getMaster] getName]) removed"
            set nets {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                lappend nets $net
            }
            odb::dbInst_destroy $inst
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    dict unset touched [$net getName]
                    odb::dbNet_destroy $net
                } else {
                    dict set touched [$net getName] $net
                }
            }
            incr removed
        }
    }
    utl::info FLW 986 "$removed dead cells removed"
    return $touched
}
