# Final database and netlist

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/8_route.odb
set ::clock_tree_built 1
define_mode_scenes func $::env(SDC)
define_mode_scenes shift $::env(SHIFT_SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# Check the cells, and take the router's violations from the routing stage's report
check_placement
set violations 0
set report [open $flow_dir/8_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match -nocase "*violation type*" $line]} {
        incr violations
    }
}
close $report

# Write the outputs. The netlist leaves out the spacer cells, which have no function, and keeps the taps as the
# placed netlist does.
write_db $flow_dir/9_final.odb
write_def $flow_dir/9_final.def
write_verilog -remove_cells $fill_cells $flow_dir/9_final.v

# Report the final figures on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/9_final.spef
read_spef $flow_dir/9_final.spef
report_design_area
report_wire_length -summary -detailed_route
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getName] in $fill_cells} {
        incr fill
    } else {
        incr cells
    }
}
puts "Final: $cells standard cells and taps, $fill spacer cells, [llength [$block getInsts]] instances"
puts [format "Final: area %.1f um2 with the macros" [expr {[rsz::design_area] * 1e12}]]
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "Final: %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, TNS %7.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts "Final: $violations router violations"
report_checks -path_delay max -scene func_slow -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $flow_dir/9_final_timing.rpt
report_checks -path_delay min -scene func_fast -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    >> $flow_dir/9_final_timing.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -digits 1 >> $flow_dir/9_final_timing.rpt
report_checks -path_delay max -scene shift_slow -group_path_count 5 -digits 1 >> $flow_dir/9_final_timing.rpt
