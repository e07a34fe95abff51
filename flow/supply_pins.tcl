source [file join $::env(FLOW_DIR) grid_spread.tcl]

# SUPPLY TAPS
# Each rail enters at five TopMetal1 taps spaced evenly along the centre pair of
# straps; these are the block's only supply pins. A tap is three plan pitches of the
# Metal5 mesh (68 um) long, so that its current goes down at no fewer than three
# crossings of its own net wherever it falls.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set pitch [expr {([$core yMax] - [$core yMin]) / 5}]
set half_length [expr {round(1.5 * 22.68 * $dbu)}]
set layer [[ord::get_db_tech] findLayer TopMetal1]

foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    for {set tap 0} {$tap < 5} {incr tap} {
        set y [expr {[$core yMin] + $tap * $pitch + $pitch / 2}]
        set strap {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
                if {[$wire yMin] > $y - $half_length || [$wire yMax] < $y + $half_length} continue
                set distance [expr {abs(([$wire xMin] + [$wire xMax]) / 2 - $middle)}]
                if {$strap eq {} || $distance < [lindex $strap 0]} {
                    set strap [list $distance [$wire xMin] [$wire xMax]]
                }
            }
        }
        if {$strap eq {}} { utl::error FLW 930 "no TopMetal1 strap of $name crosses tap $tap" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [lindex $strap 1] [expr {$y - $half_length}] [lindex $strap 2] [expr {$y + $half_length}]
        $pin setPlacementStatus FIRM
    }
}
