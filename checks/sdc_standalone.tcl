if {![llength $argv]} {
    puts "usage: tclsh sdc_standalone.tcl FILE.sdc..."
    exit 2
}

# SDC COMMANDS
set commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
    set_input_delay set_max_delay set_max_time_borrow set_min_delay set_min_pulse_width
    set_multicycle_path set_output_delay set_propagated_clock set_sense set_case_analysis set_drive
    set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc set_logic_one
    set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_port_fanout_number set_resistance set_timing_derate set_units
    set_operating_conditions set_wire_load_mode set_wire_load_model current_design
}
set exceptions {
    set_case_analysis set_clock_groups set_disable_timing set_false_path set_max_delay set_min_delay
    set_multicycle_path
}
set objects {
    get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    all_clocks all_inputs all_outputs all_registers
}

# Paths and names of this machine, which a chip top elsewhere cannot have
set local [list [info hostname] [file normalize [pwd]]]
foreach name {HOME PDK_ROOT FLOW_HOME} {
    if {[info exists ::env($name)]} { lappend local $::env($name) }
}

proc count {name args} {
    dict incr ::used $name
    if {$name eq "set_driving_cell" && [lsearch -exact $args -library] >= 0} {
        error "set_driving_cell names the library [lindex $args [lsearch -exact $args -library]+1], which holds one corner only"
    }
    return ""
}

set failed 0
foreach path $argv {
    set faults {}
    if {[catch {open $path} stream]} {
        puts "FAULT: $path: cannot read it"
        incr failed
        continue
    }
    set text [read $stream]
    close $stream

    # Text, comments included
    # Every exception has a comment right above it. Case analysis is written one object a
    # line, so a run of it may share the comment above its first line.
    set number 0
    set noted 0
    set previous ""
    set continued 0
    foreach line [split $text \n] {
        incr number
        set word [lindex [split [string trim $line]] 0]
        if {!$continued && [string index $word 0] eq "#"} {
            set noted 1
            set previous ""
        } elseif {!$continued && $word ne ""} {
            set covered [expr {$noted || ($word eq $previous && $word in {set_case_analysis set_disable_timing})}]
            if {$word in $exceptions && !$covered} {
                lappend faults "line $number: $word has no comment"
            }
            set previous [expr {$word in $exceptions && $covered ? $word : ""}]
            set noted 0
        }
        set continued [string match {*\\} $line]
        if {[regexp {(^|[\s\{\"\[=])(/|~/)[A-Za-z0-9_.]} $line]} {
            lappend faults "line $number holds a file path: [string range [string trim $line] 0 119]"
        }
        if {[regexp {\$(::)?env\(} $line]} {
            lappend faults "line $number reads the environment"
        }
        foreach item $local {
            if {[string length $item] > 3 && [string first $item $line] >= 0} {
                lappend faults "line $number names $item of this machine"
            }
        }
    }

    # Commands
    # Every command runs in an interpreter that holds only the SDC commands above and
    # Tcl's list, so a source, a variable, an expression or any other Tcl stops there.
    set reader [interp create -safe]
    foreach command [$reader eval {info commands}] {
        if {$command ne "list"} { $reader hide $command }
    }
    foreach command [concat $commands $objects] {
        $reader alias $command count $command
    }
    set used {}
    if {[catch {$reader invokehidden source $path} message]} {
        lappend faults "stops at a command that is not SDC: $message"
    } elseif {![dict exists $used create_clock]} {
        lappend faults "creates no clock"
    }
    interp delete $reader

    foreach fault $faults {
        puts "FAULT: $path: $fault"
    }
    if {[llength $faults]} {
        incr failed
    } else {
        set total [tcl::mathop::+ {*}[dict values $used]]
        puts "$path stands alone: $total SDC calls, [dict get $used create_clock] clocks"
    }
}

if {$failed} {
    puts "SDC STANDALONE CHECK FAILED: $failed of [llength $argv] file(s)"
    exit 1
}
puts "sdc standalone check passed"
