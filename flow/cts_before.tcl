# MACRO CLOCKS
# The SRAMs' clock pins leave the clock net before the tree is built, so that the tree
# balances the flops alone; the hook after the tree hangs them on an earlier level.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 960 "[llength $::macro_clocks] macro clock pins taken off before the tree"

# The trunk rule is given by hand after the tree; see the hook there.
set_cts_config -apply_ndr none

# The tree builder connects the spare flops' clock pins, so their hold ends here.
source [file join $::env(FLOW_DIR) spare_group.tcl]
foreach inst [spare_flops] { $inst setDoNotTouch 0 }

# Port cells stay where detailed placement put them.
source [file join $::env(FLOW_DIR) port_lock.tcl]
lock_port_cells {core_clk cap_clk jtag_tck}
