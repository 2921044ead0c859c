# Hand-off views of one corner

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# Read one corner's views alone. With both corners loaded, the fast model takes the slow clock-to-output delays.
set corner $::env(HANDOFF_CORNER)
switch $corner {
    ss { set views $liberty_files }
    ff { set views $fast_liberty_files }
    default { error "HANDOFF_CORNER is $corner, not ss or ff" }
}
foreach file $views {
    read_liberty $file
}
read_db $::env(HANDOFF_DB)
source $platform_dir/setRC.tcl
puts "Handoff: $corner views of $::env(HANDOFF_DB)"

# Extract the routed wires. The kit has one set of rules, so both corners get the same parasitics.
set out_dir $::env(HANDOFF_OUT)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/aulla_ccs_$corner.spef
read_spef $out_dir/aulla_ccs_$corner.spef

# Time functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts [format "Handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Measure the mean clock arrival at the registers on the slow corner, midway between early and late
# Macros and clock gates are left out because they are no sinks of the tree. The hand-off SDC counts its port
# budgets from these arrivals, so the integrator needs no helper to find them.
if {$corner eq "ss"} {
    set arrival_file [open $out_dir/run/clock_arrival.txt w]
    foreach clock {clk pclk} {
        set count 0
        set total 0.0
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set master [get_property [$pin instance] ref_name]
            if {$master in $macro_masters || [string match ICG* $master]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {$early eq "" || $late eq ""} {
                error "Handoff: no arrival of $clock at [get_full_name $pin]"
            }
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
        if {!$count} {
            error "Handoff: $clock reaches no register"
        }
        set mean [expr {$total / $count}]
        puts $arrival_file [format "clock %s %.3f ps %d registers" $clock $mean $count]
        puts [format "Handoff: %s mean arrival %.1f ps at %d registers" $clock $mean $count]
    }
    close $arrival_file
}

# Write the timing model
write_timing_model -library_name aulla_ccs_$corner -cell_name aulla_ccs $out_dir/aulla_ccs_$corner.lib
puts "Handoff: wrote $out_dir/aulla_ccs_$corner.lib and $out_dir/aulla_ccs_$corner.spef"

# Write the abstract from the slow session only
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/aulla_ccs.lef
    puts "Handoff: wrote $out_dir/aulla_ccs.lef"
}
