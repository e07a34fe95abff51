# SCAN HELPERS
# Plain flops and their scan twins. The set-and-reset flop is a scan flop already.
set ::scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set ::scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# Cells that pass a clock or a data bit through unchanged (or inverted): input, output.
set ::pass_pins {
    sg13g2_buf_1 {A X} sg13g2_buf_2 {A X} sg13g2_buf_4 {A X} sg13g2_buf_8 {A X} sg13g2_buf_16 {A X}
    sg13g2_inv_1 {A Y} sg13g2_inv_2 {A Y} sg13g2_inv_4 {A Y} sg13g2_inv_8 {A Y} sg13g2_inv_16 {A Y}
    sg13g2_slgcp_1 {CLK GCLK} sg13g2_lgcp_1 {CLK GCLK}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a register's clock pin, through buffers, inverters and
# clock gates; a trailing ~ marks an inverted clock, and "" a clock made by logic.
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {$inverted ? "[$bterm getName]~" : [$bterm getName]}]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![dict exists $::pass_pins [$master getName]]} break
        if {[string match sg13g2_inv_* [$master getName]]} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm [lindex [dict get $::pass_pins [$master getName]] 0]] getNet]
    }
    return ""
}

# A synchronizer's first stage loads a constant, a port or a register of another
# clock, with nothing but buffers between.
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 1 }
        if {[$source findITerm CLK] ne "NULL" && [$source findITerm RESET_B] ne "NULL"} {
            return [expr {[clock_source $source] ne [clock_source $inst]}]
        }
        if {![string match sg13g2_buf_* $master]} { return 0 }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# The net on a port, made if the netlist left the port unconnected.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 900 "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
