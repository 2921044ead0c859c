# Hand-off SDC writer

lassign $argv source_sdc netlist arrival_file revision corner period output
set script [file join scripts [file tail [info script]]]
puts "write_handoff_sdc: $source_sdc into $output"

# Read the ports of the netlist in declaration order
set ports {}
set stream [open $netlist]
set text [read $stream]
close $stream
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+)\s*;} $text] {
    lappend ports [list $name $direction [expr {$range ne ""}]]
}
if {![llength $ports]} {
    error "write_handoff_sdc: no ports declared in $netlist"
}
puts "write_handoff_sdc: [llength $ports] ports and buses in $netlist"

# Read the measured clock arrivals and where they come from
set arrival [dict create]
set reference [dict create]
set source_note {}
set stream [open $arrival_file]
foreach line [split [read $stream] \n] {
    if {[regexp {^clock (\S+) early ([0-9.]+) ps late ([0-9.]+) ps at (\S+)$} $line -> clock early late pin]} {
        dict set arrival $clock [list [format %.2f $early] [format %.2f $late]]
        dict set reference $clock $pin
    } elseif {[regexp {^measured (.+)$} $line -> note]} {
        lappend source_note $note
    } elseif {[string trim $line] ne ""} {
        error "write_handoff_sdc: cannot parse $arrival_file: $line"
    }
}
close $stream
foreach clock {clk pclk} {
    if {![dict exists $arrival $clock]} {
        error "write_handoff_sdc: $arrival_file has no arrival for $clock"
    }
}

# Objects are kept as kind:name words, and each SDC command is printed with its objects as plain queries.
proc port_names {patterns direction} {
    set found {}
    foreach pattern $patterns {
        set matched 0
        foreach port $::ports {
            lassign $port name port_direction bus
            if {$direction ne "" && $port_direction ne $direction} continue
            if {[string first {[} $pattern] >= 0} {
                if {$bus && [regexp {^(\w+)\[\d+\]$} $pattern -> base] && $base eq $name} {
                    lappend found port:$pattern
                    set matched 1
                }
            } elseif {[string match $pattern $name]} {
                lappend found [expr {$bus ? "port:$name\[*\]" : "port:$name"}]
                set matched 1
            }
        }
        if {!$matched && $direction eq ""} {
            error "write_handoff_sdc: no port matches $pattern"
        }
    }
    return $found
}

proc get_ports {args} {
    set direction ""
    if {[lindex $args 0] eq "-filter"} {
        if {![regexp {^direction == (input|output)$} [lindex $args 1] -> direction]} {
            error "write_handoff_sdc: filter [lindex $args 1] is not handled"
        }
        set args [lrange $args 2 end]
    }
    if {[llength $args] != 1} {
        error "write_handoff_sdc: get_ports $args is not handled"
    }
    port_names [lindex $args 0] $direction
}

# Find instances of the netlist by name, and their connected pins by pin name, for constraints on inner pins
proc netlist_instances {} {
    if {![info exists ::instances]} {
        set ::instances [dict create]
        foreach {match master name connections} [regexp -all -inline {\n\s*(\w+)\s+(\w+)\s*\(([^;]*)\);} $::text] {
            if {$master ne "module"} {
                dict set ::instances $name $connections
            }
        }
    }
    return $::instances
}

proc get_cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set names [dict keys [netlist_instances] $pattern]
        if {![llength $names]} {
            error "write_handoff_sdc: no instance matches $pattern"
        }
        lappend found {*}[lmap name [lsort $names] { string cat cell: $name }]
    }
    return $found
}

proc get_pins {args} {
    if {[llength $args] != 4 || [lindex $args 0] ne "-of_objects" || [lindex $args 2] ne "-filter"
        || ![regexp {^lib_pin_name == (\w+)$} [lindex $args 3] -> pin]} {
        error "write_handoff_sdc: get_pins $args is not handled"
    }
    set found {}
    foreach cell [lindex $args 1] {
        set name [string range $cell 5 end]
        if {[regexp "\\.$pin\\(" [dict get [netlist_instances] $name]]} {
            lappend found pin:$name/$pin
        }
    }
    if {![llength $found]} {
        error "write_handoff_sdc: no pin $pin on [lindex $args 1]"
    }
    return $found
}

proc get_clocks {names} { lmap name $names { string cat clock: $name } }
proc get_lib_cells {names} { lmap name $names { string cat lib_cell: $name } }
proc all_inputs {} { return query:all_inputs }
proc all_outputs {} { return query:all_outputs }
proc all_clocks {} { return query:all_clocks }
proc all_registers {args} { return [join [concat query:all_registers $args] |] }

# Format one argument: a list of objects becomes their queries, a computed number loses its trailing zeros.
proc flatten {word} {
    if {[llength $word] == 1 && [lindex $word 0] eq $word} {
        return [list $word]
    }
    concat {*}[lmap element $word { flatten $element }]
}

proc plain {word} {
    if {[string match *:* $word] && ![catch {flatten $word} objects]
        && [regexp {^(port|pin|clock|lib_cell|query):} [lindex $objects 0]]} {
        set word $objects
        set groups [dict create]
        foreach object $word {
            regexp {^(\w+):(.*)$} $object -> kind name
            dict lappend groups $kind $name
        }
        set queries {}
        dict for {kind names} $groups {
            switch $kind {
                port { lappend queries "\[get_ports [list_words $names]\]" }
                pin { lappend queries "\[get_pins [list_words $names]\]" }
                clock { lappend queries "\[get_clocks [list_words $names]\]" }
                lib_cell { lappend queries "\[get_lib_cells [list_words $names]\]" }
                query { foreach name $names { lappend queries "\[[string map {| { }} $name]\]" } }
            }
        }
        if {[llength $queries] != 1} {
            error "write_handoff_sdc: objects of several kinds in one argument: $word"
        }
        return [lindex $queries 0]
    }
    if {[string is double -strict $word]} {
        return [number $word]
    }
    if {[regexp {^[-\w.*]+$} $word]} {
        return $word
    }
    error "write_handoff_sdc: cannot write the argument $word"
}

proc list_words {names} {
    if {[llength $names] == 1 && ![regexp {[\[\]*]} [lindex $names 0]]} {
        return [lindex $names 0]
    }
    return "{[join $names]}"
}

proc number {value} {
    set text [format %.4f $value]
    regsub {\.?0+$} $text {} text
    return $text
}

# Record a constraint, with port delays counted from the clock pin instead of the reference register. The timer takes
# the register's late arrival for input setup and output hold, and its early arrival for input hold and output setup.
proc record {command args} {
    if {$command in {set_input_delay set_output_delay} && [set at [lsearch -exact $args -arrival]] >= 0} {
        lassign [lindex $args $at+1] early late
        set args [lreplace $args $at $at+1]
        set late_side [expr {$command eq "set_input_delay" ? "-max" : "-min"}]
        set early_side [expr {$command eq "set_input_delay" ? "-min" : "-max"}]
        if {$late_side in $args && $early_side ni $args} {
            set time $late
        } elseif {$early_side in $args && $late_side ni $args} {
            set time $early
        } else {
            error "write_handoff_sdc: $command $args sets neither -max nor -min alone"
        }
        set options {-clock 1 -reference_pin 1}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {[dict exists $options $word]} {
                incr index
            } elseif {[string is double -strict $word]} {
                set delay [expr {$command eq "set_input_delay" ? $word + $time : $word - $time}]
                lset args $index $delay
                break
            }
        }
    }
    lappend ::written [join [concat $command [lmap word $args { plain $word }]]]
}

foreach command {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_false_path} {
    proc $command {args} "record $command {*}\$args"
}

# Replace the sign-off helper by the measured arrivals
proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
        error "write_handoff_sdc: cannot source $file"
    }
    lappend ::written "# Port budgets count from the clock arrival at the register nearest the mean arrival at [string toupper $::corner]."
    lappend ::written "# Input setup and output hold take its late arrival, input hold and output setup its early one. Each input"
    lappend ::written "# delay below is its budget plus that arrival, and each output delay its budget minus it, so that both count"
    lappend ::written "# from the edge at the clock pin. Use this file only with the [string toupper $::corner] Liberty files and parasitics."
    foreach clock {clk pclk} {
        lassign [dict get $::arrival $clock] early late
        lappend ::written "# $clock: $early ps early, $late ps late at [dict get $::reference $clock]"
    }
    foreach note $::source_note {
        lappend ::written "# Measured $note"
    }
}

proc at_mean_arrival {clock} {
    list -clock $clock -arrival [dict get $::arrival $clock]
}

# Evaluate the block's constraints one command at a time. A comment is kept above the first command below it that
# writes a constraint, and a blank line or comment in the source starts a new group.
set ::core_period $period
set ::clock_tree_built 1
set lines {}
set stream [open $source_sdc]
set comment {}
set gap 0
set command {}
foreach line [split [read $stream] \n] {
    if {$command eq ""} {
        if {[string match #* [string trim $line]]} {
            if {$gap} {
                set comment {}
                set gap 0
            }
            lappend comment $line
            continue
        }
        if {[string trim $line] eq ""} {
            set gap 1
            continue
        }
    }
    append command $line \n
    if {![info complete $command]} continue

    set ::written {}
    eval $command
    if {[llength $::written]} {
        if {[llength $lines] && ([llength $comment] || $gap || [string match #* [lindex $::written 0]])} {
            lappend lines ""
        }
        if {![string match #* [lindex $::written 0]]} {
            lappend lines {*}$comment
        }
        lappend lines {*}$::written
        set comment {}
        set gap 0
    }
    set command {}
}
close $stream
if {$command ne ""} {
    error "write_handoff_sdc: $source_sdc ends inside a command"
}

# Write the file
set title [string trim [string range [lindex [split [exec head -1 $source_sdc] \n] 0] 1 end]]
set stream [open $output w]
puts $stream "# $title, $revision revision, [string toupper $corner] corner"
puts $stream "# Generated by $script from $source_sdc for the hand-off. Do not edit."
puts $stream ""
puts $stream [join $lines \n]
close $stream
puts "write_handoff_sdc: [llength [lsearch -all -not -glob $lines #*]] lines of constraints at [string toupper $corner],\
    clk at [join [dict get $arrival clk] /] ps and pclk at [join [dict get $arrival pclk] /] ps early/late"
