# Routing

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/7_cts.odb
set ::clock_tree_built 1
define_mode_scenes func $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Keep signals off the power layers and the upper clock tree above the cells' pins. Global routing counts a
# quarter of each layer's tracks as taken, which leaves the detailed router room at the macro pins.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $route_m6_adjustment

# Route globally
global_route -guide_file $flow_dir/8_route.guide -verbose
report_wire_length -summary -global_route

# Repair on the global routes' parasitics, hold at both corners of both modes. Every hold end gets the narrow
# margin first. Functional ends then get the wider one for the extracted wires and the ECO, with the scan inputs
# held out for that pass alone, because functional mode times them too and a wider margin pads every scan hop.
estimate_parasitics -global_routing
puts [format "Routing: global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max -scene func_slow] [total_negative_slack -max -scene func_slow] [worst_slack -min]]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
puts "Routing: [llength $scan_inputs] scan inputs held out of the functional hold margin"
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin $route_hold_margin
unset_path_exceptions -hold -to $scan_inputs
define_mode_scenes shift $::env(SHIFT_SDC)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

# Legalize the repaired cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "Routing: repaired %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Fill every gap in the rows with spacer cells before detailed routing
filler_placement $fill_cells
check_placement
global_connect

# Route in detail, with an empty report to start from
close [open $flow_dir/8_route_drc.rpt w]
detailed_route -output_drc $flow_dir/8_route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1
set violations 0
set report [open $flow_dir/8_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match -nocase "*violation type*" $line]} {
        incr violations
    }
}
close $report

# Keep a copy that outlives a failed extraction below, because make removes the outputs of a failed stage
write_db $flow_dir/8_route.odb
write_def $flow_dir/8_route.def
file copy -force $flow_dir/8_route.odb $flow_dir/8_route_kept.odb

# Report the routed result on extracted parasitics
report_wire_length -summary -detailed_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/8_route.spef
read_spef $flow_dir/8_route.spef
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "Routing: routed %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, TNS %7.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts "Routing: $violations router violations"
report_checks -path_delay max -scene func_slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $flow_dir/8_route_timing.rpt
report_checks -path_delay min -scene func_fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    >> $flow_dir/8_route_timing.rpt
