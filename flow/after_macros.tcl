# The macro placer soft-blocks each macro's halo and the dead-end fail-log channel. The
# channels are planned for the macros' registers and compare logic, and the rows
# already keep clear of the macros, so these blockages go; the hard ones in the gaps stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

source [file join $::env(FLOW_DIR) pins.tcl]

# PORT BUFFERS
# The ports are buffered here rather than at global placement, so that the capture strip
# can take each lane input's buffer in with the registers that it feeds.
buffer_ports
source [file join $::env(FLOW_DIR) regions.tcl]
