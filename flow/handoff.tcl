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

# Measure the clock arrivals that the port budgets count from, in a session of their own for each mode. It reads the
# block's own constraints on the parasitics that the corner's first session wrote, as sign-off and the slack
# comparison do. Measured in the session that had extracted the wires, the reference register was another one, 0.13 ps
# of arrival away from the block's own. The timer counts input setup and output hold from the
# register's late arrival, input hold and output setup from its early one. Shift mode clocks the spare flops too, so
# its mean arrival and reference register differ from the functional ones.
set out_dir $::env(HANDOFF_OUT)
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
    read_spef $out_dir/aulla_ccs_$corner.spef
    set ::clock_tree_built 1
    set ::core_period $::env(HANDOFF_PERIOD)
    read_sdc $::env(HANDOFF_SDC)
    set name [expr {$mode eq "func" ? "clock_arrival_$corner.txt" : "clock_arrival_${mode}_$corner.txt"}]
    set arrival_file [open $out_dir/run/$name w]
    foreach clock {clk pclk} {
        set reference [at_mean_arrival $clock]
        if {[lindex $reference 2] ne "-reference_pin"} {
            error "Handoff: the constraints name no reference pin on $clock"
        }
        set pin [lindex $reference 3]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "Handoff: no arrival of $clock at [get_full_name $pin]"
        }
        puts $arrival_file [format "clock %s early %.3f ps late %.3f ps at %s" $clock $early $late [get_full_name $pin]]
        puts [format "Handoff: %s %s %s arrival %.1f ps early, %.1f ps late at %s" $corner $mode $clock $early $late \
            [get_full_name $pin]]
    }
    close $arrival_file
    exit
}

# Extract the routed wires. The kit has one set of rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/aulla_ccs_$corner.spef
read_spef $out_dir/aulla_ccs_$corner.spef

# Time functional mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts [format "Handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner [worst_slack -max] [worst_slack -min]]

# Write the timing model
write_timing_model -library_name aulla_ccs_$corner -cell_name aulla_ccs $out_dir/aulla_ccs_$corner.lib
puts "Handoff: wrote $out_dir/aulla_ccs_$corner.lib and $out_dir/aulla_ccs_$corner.spef"

# Write the abstract from the slow session only
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/aulla_ccs.lef
    puts "Handoff: wrote $out_dir/aulla_ccs.lef"
}
