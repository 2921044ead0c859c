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

# Measure the clock arrivals of shift mode alone, on the corner's parasitics from its functional session. Shift mode
# clocks the spare flops too, so its mean arrival and reference register differ from the functional ones.
set out_dir $::env(HANDOFF_OUT)
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) eq "shift"} {
    read_spef $out_dir/aulla_ccs_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set arrival_file [open $out_dir/run/clock_arrival_shift_$corner.txt w]
    foreach clock {clk pclk} {
        set pin [lindex [at_mean_arrival $clock] 3]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "Handoff: no arrival of $clock at [get_full_name $pin]"
        }
        puts $arrival_file [format "clock %s early %.3f ps late %.3f ps at %s" $clock $early $late [get_full_name $pin]]
        puts [format "Handoff: %s shift %s arrival %.1f ps early, %.1f ps late at %s" $corner $clock $early $late \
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

# Add the block's driving cells, which the models leave out, so that the clock port has the driver that the block is
# timed with. It adds about 13 ps of arrival at SS.
read_sdc $::env(HANDOFF_DRIVE_SDC)

# Measure the clock arrivals that the port budgets count from, at the register that the block's constraints take as
# reference at this corner. The timer counts input setup and output hold from its late arrival, input hold and output
# setup from its early one.
set arrival_file [open $out_dir/run/clock_arrival_$corner.txt w]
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
    puts [format "Handoff: %s %s arrival %.1f ps early, %.1f ps late at %s" $corner $clock $early $late \
        [get_full_name $pin]]
}
close $arrival_file

# Write the abstract from the slow session only
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/aulla_ccs.lef
    puts "Handoff: wrote $out_dir/aulla_ccs.lef"
}
