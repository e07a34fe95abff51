source [file join $::env(FLOW_DIR) scan.tcl]
source [file join $::env(FLOW_DIR) port_lock.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# PORT CELLS
# The timing views lump a port's wire on its pin, so each input drives exactly one
# buffer and each output is driven by exactly one, standing at the core's edge in front
# of its pin. Repair then buffers the wire from there, and the cells are held so that
# it cannot move, size or remove them. The clock ports get their roots after the tree.
set clock_ports {core_clk cap_clk jtag_tck}
set master [$db findMaster sg13g2_buf_4]

set inserted 0
set ::port_cells {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$name in $clock_ports || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    set direction [$bterm getIoType]
    set cell ""
    if {$direction eq "INPUT"} {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} continue
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            set cell [[lindex $loads 0] getInst]
        }
        if {$cell eq ""} {
            set cell [odb::dbInst_create $block $master "port_buf_$inserted"]
            set inner [odb::dbNet_create $block "port_net_$inserted"]
            foreach iterm $loads { $iterm connect $inner }
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $inner
            incr inserted
        }
    } elseif {$direction eq "OUTPUT"} {
        set driver [net_driver $net]
        set others [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {$driver ne "NULL" && ![llength $others] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            set cell [$driver getInst]
        }
        if {$cell eq ""} {
            set cell [odb::dbInst_create $block $master "port_buf_$inserted"]
            set inner [odb::dbNet_create $block "port_net_$inserted"]
            foreach iterm [$net getITerms] { $iterm connect $inner }
            [$cell findITerm A] connect $inner
            [$cell findITerm X] connect $net
            incr inserted
        }
    } else {
        continue
    }

    # A single-drive buffer at the pin is too weak for the wire behind it, and buf_8 and
    # up would put over 8 fF on an input pin.
    if {[[$cell getMaster] getName] ne "sg13g2_buf_4"} { $cell swapMaster $master }
    lassign [edge_spot $bterm $master] x y
    join_region $cell $x $y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    $net setDoNotTouch 1
    lappend ::port_cells [list $name [$cell getName]]
}
global_connect
utl::info FLW 955 "[llength $::port_cells] port cells set at their pins, $inserted of them inserted"
