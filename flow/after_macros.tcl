# The macro placer soft-blocks each macro's halo and the dead-end fail-log channel. The
# channels are planned for the macros' registers and compare logic, and the rows
# already keep clear of the macros, so these blockages go; the hard ones in the gaps stay.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

source [file join $::env(FLOW_DIR) pins.tcl]
