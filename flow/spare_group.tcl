# SPARE GROUP
# Cells of one group by row, west to east: the flops and a tie of each kind in the
# lower row, the gates and the other two tie-low cells above. Each tie serves at most
# eight inputs, and flop resets are held inactive from the tie-high.
set ::spare_rows {
    {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo0 sg13g2_tielo}
    {nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1 nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1
     inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 mux sg13g2_mux2_1 aoi sg13g2_a21oi_1
     oai sg13g2_o21ai_1 xor sg13g2_xor2_1 buf sg13g2_buf_4 tielo1 sg13g2_tielo tielo2 sg13g2_tielo}
}
set ::spare_ties {
    tiehi  {L_HI {flop0 RESET_B flop1 RESET_B}}
    tielo0 {L_LO {flop0 D flop1 D nand0 A nand0 B nand1 A nand1 B inv0 A inv1 A}}
    tielo1 {L_LO {nor0 A nor0 B nor1 A nor1 B mux A0 mux A1 mux S buf A}}
    tielo2 {L_LO {aoi A1 aoi A2 aoi B1 oai A1 oai A2 oai B1 xor A xor B}}
}

# The TAP's flops are plain flops on TCK, and a spare beside it takes the same type.
set ::spare_tck_flop sg13g2_dfrbpq_1

# Reach of a group, and the footprint of the widest row in database units
set ::spare_reach_um 200.0

proc spare_footprint {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set width 0
    set height 0
    foreach row $::spare_rows {
        set row_width 0
        foreach {role master_name} $row {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { utl::error FLW 990 "spare cell $master_name is missing" }
            incr row_width [$master getWidth]
            set height [$master getHeight]
        }
        set width [expr {max($width, $row_width)}]
    }
    list $width [expr {[llength $::spare_rows] * $height}]
}

# The farthest that a cell's centre lies from the group's centre, x and y added
proc spare_spread {} {
    set db [ord::get_db]
    lassign [spare_footprint] width height
    set spread 0
    set y 0
    foreach row $::spare_rows {
        set x 0
        foreach {role master_name} $row {
            set master [$db findMaster $master_name]
            set centre_x [expr {$x + [$master getWidth] / 2.0}]
            set centre_y [expr {$y + [$master getHeight] / 2.0}]
            set spread [expr {max($spread, abs($centre_x - $width / 2.0) + abs($centre_y - $height / 2.0))}]
            incr x [$master getWidth]
        }
        incr y [$master getHeight]
    }
    return $spread
}

proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_g*_flop* [$inst getName]]} { lappend flops $inst }
    }
    return $flops
}
