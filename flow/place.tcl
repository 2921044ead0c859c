# Detailed placement

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/5_scan_stitch.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Buffer the stitched nets and the test controls. Lift the case analysis on the controls while repairing,
# because repair leaves a net under case analysis with all its loads, and scan_en reaches every scan flop.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# Put a buffer on every port so that no port meets logic directly
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls

detailed_placement
check_placement
global_connect

write_db $flow_dir/6_place.odb
write_def $flow_dir/6_place.def
write_verilog $flow_dir/6_place.v

# Report the placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_clock_min_period -include_port_paths
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / pow([[ord::get_db_block] getDefUnits], 2)}]
puts [format "Placement: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
puts [format "Placement: area %.1f um2 with the macros, %.1f%% of the core" \
    [expr {[rsz::design_area] * 1e12}] [expr {100 * [rsz::design_area] * 1e12 / $core_area}]]
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $flow_dir/6_place_timing.rpt

# List the worst paths with their logic depth. The path's pins run from the endpoint back to the clock, and a
# register start counts its own output, which is no logic.
puts [format "Placement: %8s %5s  %s" slack depth "startpoint -> endpoint"]
set path_ends [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 9] {
    set depth 0
    set register_start 0
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            incr depth
        }
        if {[get_property $pin is_register_clock]} {
            set register_start 1
        }
    }
    set depth [expr {$depth - $register_start}]
    puts [format "Placement: %8.1f %5d  %s -> %s" [expr {[$path_end slack] * 1e12}] $depth \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Route globally for the congestion figures. The routes are not saved.
global_route -allow_congestion -verbose
