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

# Hold the clock nets, the cells that drive them, the flops and the macros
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
set_dont_touch [get_cells [lsort -unique $clock_cells]]
set_dont_touch [all_registers -cells]
puts "ECO: [llength $clock_nets] clock nets and [llength [lsort -unique $clock_cells]] clock cells held"

# Take the spacer cells out so that sized and new cells find room
remove_fillers

# Note each cell as the start has it
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Route on the routing stage's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $route_m6_adjustment

# Repair setup with Vt swaps and sizes first, which add no cells. The 10 ps margin covers the new wires of the
# touched nets. The last-gasp pass stays off in every repair, because it may change the frozen clock tree.
set eco_setup_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -sequence "vt_swap,sizeup" -skip_last_gasp
report_scenes sized

# Buffer only where sizes were not enough
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
        -skip_last_gasp
    report_scenes buffered
}

# Repair hold at both corners of both modes. A margin just under zero stops the router padding ends that already
# meet hold, which would put buffers on scan hops that need none.
repair_timing -hold -hold_margin -0.1 -skip_last_gasp
report_scenes repaired

# Lock every cell that repair left as it was while the new and resized ones are placed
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

# Sort every cell against the start. The kit draws the three Vt flavours of a cell alike but for the implant
# layers, so a cell that only changed flavour in place keeps its wires.
proc flavourless {master} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}
set added 0
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $start_cells $name]} {
        incr added
    } else {
        lassign [dict get $start_cells $name] start_master location orient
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
}

# Count the cells that repair removed
set removed [dict size $start_cells]
puts "ECO: $added cells added, $removed removed, $resized resized, $swapped swapped in Vt, $moved moved"

# Route the block again where a cell was added, resized or moved, and keep every wire after Vt swaps alone.
# Routing only the changed nets left thousands of violations at the port buffers of the rerouted nets, and routing
# the signals around the held clock wires left 23, on a block that checks clean. Every net is therefore routed
# anew as in the routing stage, the clock nets with their own rule, and the tree's cells and sinks stay.
set changed [expr {$added + $removed + $resized + $moved}]
set rerouted 0
if {$changed > 0} {
    unset_dont_touch [get_nets $clock_nets]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "ECO: $rerouted nets to route again"

# Fill the rows again, then route the dropped nets in detail as the routing stage does, or only check the wires
# where none was dropped, with an empty report to start from
filler_placement $fill_cells
check_placement
global_connect
set drc_report $eco_dir/round1_drc.rpt
close [open $drc_report w]
set route_options [list -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1]
if {$rerouted > 0} {
    global_route -guide_file $eco_dir/round1.guide
    detailed_route {*}$route_options -verbose 1
} else {
    detailed_route {*}$route_options -check_only -verbose 1
}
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
