# ECO round 1

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/../flow/corners.tcl
set eco_dir $::env(ECO_DIR)
read_db $::env(ECO_START)
set ::clock_tree_built 1
set ::core_period 1250
define_mode_scenes func $::env(SDC)
define_mode_scenes shift $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl

# Free SLVT for the ECO, within the cap that the Vt script checks
set_dont_use [lsearch -all -inline -not -exact $dont_use_cells *_ASAP7_75t_SL]

set block [ord::get_db_block]
set scenes {func_slow func_fast shift_slow shift_fast}

proc report_scenes {label} {
    foreach scene $::scenes {
        puts [format "ECO: %-8s %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $label $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# Time the start on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/round1_start.spef
read_spef $eco_dir/round1_start.spef
report_scenes start

# Hold the clock nets and the cells that drive them, so that a list which touches the tree stops. The flops stay
# free, because a hold buffer goes in before a flop's pin.
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend clock_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set clock_cells [lsort -unique $clock_cells]
set_dont_touch [get_cells $clock_cells]
puts "ECO: [llength $clock_nets] clock nets and [llength $clock_cells] clock cells held"

# Take the spacer cells out so that sized and new cells find room
remove_fillers

# Note each cell and its nets as the start has them
set start_cells [dict create]
foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# Route on the routing stage's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $route_m6_adjustment

# Read the change list
proc flavourless {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
set changes [open $::env(ECO_CHANGES)]
set change_lines [lsearch -all -inline -not -regexp [split [read $changes] \n] {^\s*(#|$)}]
close $changes
puts "ECO: [llength $change_lines] changes in $::env(ECO_CHANGES)"

# Stop on a line that changes a clock cell or buffers a clock net, because the tree is frozen
foreach line $change_lines {
    regexp {^(.*?)\s*(;#.*)?$} $line -> command
    set name ""
    set reason ""
    switch -- [lindex $command 0] {
        replace_cell {
            set name [lindex $command 1]
        }
        place_inst {
            set name [lindex $command [expr {[lsearch -exact $command -name] + 1}]]
        }
        insert_buffer {
            foreach pin [lindex $command [expr {[lsearch -exact $command -load_pins] + 1}]] {
                set split [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
                if {$inst eq "NULL"} {
                    continue
                }
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
                if {$net ne "NULL" && [lsearch -exact $clock_nets [$net getName]] >= 0} {
                    set reason "buffers the clock net [$net getName] at $pin"
                }
            }
        }
    }
    if {[lsearch -exact $clock_cells $name] >= 0} {
        set reason "changes the clock cell $name"
    }
    if {$reason ne ""} {
        puts "ECO: stop, the list $reason"
        exit 1
    }
}

# Swap Vt before the incremental route opens. The kit draws the three Vt flavours of a cell alike but for the
# implant layers, so these cells keep their wires, and the route must not see their nets as touched.
set other_lines {}
foreach line $change_lines {
    regexp {^(.*?)\s*(;#.*)?$} $line -> command
    lassign $command verb name master
    set inst [$block findInst $name]
    if {$verb eq "replace_cell" && $inst ne "NULL" && [flavourless $master] eq [flavourless [[$inst getMaster] getName]]} {
        eval $line
    } else {
        lappend other_lines $line
    }
}

# Apply the rest within an incremental global route
global_route -start_incremental
foreach line $other_lines {
    eval $line
}

# Legalize the new and resized cells with every unchanged one locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
            && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental

# Sort every cell against the start and collect the nets of the added, resized and moved ones
set changed_nets [dict create]
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set nets {}
    if {![dict exists $start_cells $name]} {
        incr added
    } else {
        lassign [dict get $start_cells $name] start_master location orient nets
        dict unset start_cells $name
        set in_place [expr {$location eq [$inst getLocation] && $orient eq [$inst getOrient]}]
        if {$in_place && $master eq $start_master} {
            continue
        } elseif {$in_place && [flavourless $master] eq [flavourless $start_master]} {
            incr swapped
            continue
        } elseif {$master eq $start_master} {
            incr moved
        } else {
            incr resized
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    foreach net $nets {
        dict set changed_nets $net 1
    }
}
set removed [dict size $start_cells]
if {$removed > 0} {
    error "ECO: the list removed $removed cells, which the round does not allow"
}
puts "ECO: $added cells added, $removed removed, $resized resized, $swapped swapped in Vt, $moved moved"

# Drop the wires of the signal nets whose pins changed or moved
set rerouted 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO: $rerouted nets to route again"

# Fill the rows again and route the dropped nets in detail, on the routing stage's layers
filler_placement $fill_cells
check_placement
global_connect
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
if {$rerouted > 0} {
    detailed_route {*}$route_options -output_drc $eco_dir/round1_route_drc.rpt -verbose 1
}

# Check the whole block's wires, with an empty report to start from
set drc_report $eco_dir/round1_drc.rpt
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

# Write the round. The netlist leaves out the spacer cells, as the final stage's does.
write_db $eco_dir/round1.odb
write_def $eco_dir/round1.def
write_verilog -remove_cells $fill_cells $eco_dir/round1.v

# Report the round on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/round1.spef
read_spef $eco_dir/round1.spef
report_scenes routed
puts "ECO: $violations router violations"
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $eco_dir/round1_timing.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    >> $eco_dir/round1_timing.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 1 >> $eco_dir/round1_timing.rpt
