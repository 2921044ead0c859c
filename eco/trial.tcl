# Metal-only ECO trial

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/../flow/corners.tcl
set trial_dir $::env(TRIAL_DIR)
read_db $::env(TRIAL_START)
set ::clock_tree_built 1
set ::core_period 1250
define_mode_scenes func $::env(SDC)
define_mode_scenes shift $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

proc report_scenes {label} {
    foreach scene $::scenes {
        puts [format "Trial: %-6s %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Sort the clock nets and the cells that drive them
set clock_nets [dict create]
set clock_cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set clock_cells [[$iterm getInst] getName] 1
        }
    }
}
puts "Trial: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells held"

# Read the change list
set changes [open $::env(TRIAL_CHANGES)]
set lines [split [read $changes] \n]
close $changes
set commands {}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lappend commands [list $number $line]
}
puts "Trial: [llength $commands] changes in $::env(TRIAL_CHANGES)"

# Refuse every line that is not a connection change, or that touches the clock
# A metal-only change keeps each cell, its master and its place, so the list may only make nets and move pins.
proc pin_parts {path} {
    set split [string last / $path]
    return [list [string map {\\[ [ \\] ]} [string range $path 0 [expr {$split - 1}]]] [string range $path [expr {$split + 1}] end]]
}
set refused 0
foreach item $commands {
    lassign $item number line
    set verb [lindex $line 0]
    set reason ""
    if {$verb ni {make_net connect_pin disconnect_pin}} {
        set reason "runs $verb, and a metal-only change may only make nets and connect or disconnect pins"
    } elseif {$verb ne "make_net"} {
        set net_name [string map {\\[ [ \\] ]} [lindex $line 1]]
        lassign [pin_parts [lindex $line 2]] inst_name pin_name
        set inst [$block findInst $inst_name]
        if {[dict exists $clock_nets $net_name]} {
            set reason "touches the clock net $net_name"
        } elseif {$inst eq "NULL"} {
            set reason "names the cell $inst_name, which the database lacks"
        } elseif {[dict exists $clock_cells $inst_name]} {
            set reason "touches the clock cell $inst_name"
        } elseif {[set iterm [$inst findITerm $pin_name]] eq "NULL"} {
            set reason "names the pin $pin_name, which $inst_name lacks"
        } elseif {[$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
            set reason "moves the pin [lindex $line 2] of the clock net [[$iterm getNet] getName]"
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
            set reason "moves the clock pin [lindex $line 2]"
        }
    }
    if {$reason ne ""} {
        puts "Trial: refused line $number, which $reason"
        incr refused
    }
}
if {$refused > 0} {
    puts "Trial: stop, the list has $refused lines that a metal-only change may not hold"
    exit 1
}

# Time the start on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $trial_dir/start.spef
read_spef $trial_dir/start.spef
report_scenes start

# Note each cell as the start has it
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Route on the routing stage's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $route_m6_adjustment

# Lift dont_touch from the spare cells and tie nets that the list uses, for the edit only. Spare gates are
# dont_touch so that repair leaves them alone, and the database refuses to reconnect them otherwise.
set lifted {}
foreach item $commands {
    lassign $item number line
    if {[lindex $line 0] eq "make_net"} {
        continue
    }
    set net [$block findNet [string map {\\[ [ \\] ]} [lindex $line 1]]]
    set inst [$block findInst [lindex [pin_parts [lindex $line 2]] 0]]
    foreach object [list $net $inst] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            if {![string match $spare_prefix* [$object getName]]} {
                puts "Trial: stop, line $number touches [$object getName], which is dont_touch and no spare"
                exit 1
            }
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
}
puts "Trial: dont_touch lifted from [llength [lsort -unique $lifted]] spare cells and tie nets"

# Apply the list within an incremental global route, and collect the nets whose pins change
set changed_nets [dict create]
global_route -start_incremental
foreach item $commands {
    lassign $item number line
    if {[lindex $line 0] ne "make_net"} {
        dict set changed_nets [string map {\\[ [ \\] ]} [lindex $line 1]] 1
    }
    if {[catch {eval $line} message]} {
        puts "Trial: stop, line $number failed: $message"
        exit 1
    }
}
global_route -end_incremental
foreach object [lsort -unique $lifted] {
    $object setDoNotTouch 1
}

# Check that every cell kept its master and place
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        puts "Trial: stop, the cell $name was added"
        exit 1
    }
    lassign [dict get $start_cells $name] master location orient
    dict unset start_cells $name
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        puts "Trial: the cell $name changed from $master at $location $orient"
    }
}
if {$moved > 0 || [dict size $start_cells] > 0} {
    puts "Trial: stop, $moved cells changed and [dict size $start_cells] removed"
    exit 1
}
puts "Trial: 0 cells added, 0 removed, 0 resized, 0 moved"

# Drop the wires of the changed nets and route them again in detail
set rerouted 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "Trial: stop, the net $name is not in the database"
        exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "Trial: $rerouted nets to route again: [lsort [dict keys $changed_nets]]"
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
detailed_route {*}$route_options -output_drc $trial_dir/route_drc.rpt -verbose 1

# Check the whole block's wires, with an empty report to start from
set drc_report $trial_dir/drc.rpt
close [open $drc_report w]
detailed_route {*}$route_options -output_drc $drc_report -check_only -verbose 1
set violations 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
    if {[string match -nocase "*violation type*" $line]} {
        incr violations
    }
}
close $report

# Write the trial. The netlist leaves out the spacer cells, as the final stage's does.
write_db $trial_dir/final.odb
write_def $trial_dir/final.def
write_verilog -remove_cells $fill_cells $trial_dir/final.v

# Report the trial on extracted parasitics at 1.25 ns
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $trial_dir/final.spef
read_spef $trial_dir/final.spef
report_scenes routed
puts "Trial: $violations router violations"
set timing $trial_dir/timing.rpt
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $timing
report_checks -path_delay min -scene func_fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay max -scene shift_slow -group_path_count 5 -digits 1 >> $timing
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 1 >> $timing

# Time the changed registers' data pins
set pin_report $trial_dir/pins.rpt
close [open $pin_report w]
foreach item $commands {
    lassign $item number line
    if {[lindex $line 0] eq "connect_pin" && [string match */D [lindex $line 2]]} {
        report_checks -to [get_pins [lindex $line 2]] -path_delay max -scene func_slow -format end >> $pin_report
        report_checks -to [get_pins [lindex $line 2]] -path_delay min -scene func_fast -format end >> $pin_report
    }
}
