source [file join $::env(FLOW_DIR) ties.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
