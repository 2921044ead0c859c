# Hand-off SDC check

# Load the block's own views of one corner only
set netlist $::env(CHECK_NETLIST)
set sdc_files $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
source [file dirname [info script]]/../flow/settings.tcl
switch $corner {
    ss { set views $liberty_files }
    ff { set views $fast_liberty_files }
    default { error "check_handoff_sdc: CHECK_CORNER is $corner, not ss or ff" }
}
puts "check_handoff_sdc: reading [llength $views] Liberty files of the [string toupper $corner] corner"
foreach file $views {
    read_liberty $file
}

# Commands that a plain SDC reader takes, and the queries allowed inside their brackets
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_drive set_input_transition set_load
    set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_units}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers}

proc fail {message} {
    puts "check_handoff_sdc: FAIL, $message"
    exit 1
}

# Read each file one command at a time on a freshly linked netlist, so that every line is either read or named in
# the failure
foreach sdc $sdc_files {
    read_verilog $netlist
    link_design $design
    puts "check_handoff_sdc: reading $sdc on $netlist"
    if {[catch {open $sdc} stream]} {
        fail "cannot open $sdc"
    }
    set lines [split [read $stream] \n]
    close $stream

    # Take only a file written for the corner of the views, because its port delays hold that corner's clock arrivals
    if {![regexp {, (SS|FF) corner$} [lindex $lines 0] -> written]} {
        fail "the title line of $sdc names no corner: [lindex $lines 0]"
    }
    if {$written ne [string toupper $corner]} {
        fail "$sdc is written for $written but read with the [string toupper $corner] views"
    }
    set count 0
    set command {}
    set start 0
    set first {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {$command eq ""} {
            set start [expr {$index + 1}]
            set first [string trim $line]
            if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
        }
        append command $line \n
        if {![info complete $command]} continue

        # Take only plain commands with literal arguments
        regexp {^\s*(\S+)} $command -> name
        if {$name ni $sdc_commands} {
            fail "line $start of $sdc is not a plain SDC command: $first"
        }
        if {[regexp {[$;]|\{\*\}} $command]} {
            fail "line $start of $sdc uses a variable, a second command or an expansion: $first"
        }
        regsub -all {\{[^{}]*\}} $command {{}} bare
        foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
            if {$query ni $queries} {
                fail "line $start of $sdc runs $query inside brackets"
            }
        }

        # Read the command and stop on anything that it reports. with_output_to_variable would hide an error, so the
        # report is redirected around the command instead.
        sta::redirect_string_begin
        set failed [catch {uplevel #0 $command} error]
        set output [string trim [sta::redirect_string_end]]
        if {$failed} {
            fail "line $start of $sdc: $output $error"
        }
        if {$output ne ""} {
            fail "line $start of $sdc: $output"
        }
        incr count
        set command {}
    }
    if {$command ne ""} {
        fail "$sdc ends inside the command of line $start"
    }
    if {!$count} {
        fail "$sdc holds no command"
    }
    puts "check_handoff_sdc: read all $count commands of $sdc without a message, [llength [all_clocks]] clocks defined"
}
puts "check_handoff_sdc: passed"
