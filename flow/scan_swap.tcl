source [file join $::env(FLOW_DIR) scan.tcl]

# SCAN SWAP
# Every flop outside the TAP becomes its scan twin with SCE on scan_en; the stitch
# after global placement connects SCD. This runs before the power grid exists.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set clock [clock_source $inst]
    if {$clock eq "jtag_tck" || $clock eq "jtag_tck~"} continue
    if {$clock ni {core_clk cap_clk}} {
        utl::error FLW 901 "[$inst getName] has clock '$clock', which no scan chain serves"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    $twin setDoNotTouch $dont_touch
    incr swapped
}

# Set-and-reset flops come from synthesis as scan flops with SCE tied low.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfbbp_1"} continue
    if {[clock_source $inst] in {jtag_tck jtag_tck~}} continue
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_enable
}
utl::info FLW 902 "scan swap: $swapped flops"
