source [file join $::env(FLOW_DIR) ties.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
source [file join $::env(FLOW_DIR) reset_tree.tcl]
