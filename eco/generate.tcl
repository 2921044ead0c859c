# ECO change list from repair

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/../flow/corners.tcl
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
set spef $::env(ECO_DIR)/generate_start.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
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

# Take the spacer cells out so that sized and new cells find room
remove_fillers

# Note each cell and each net as the start has them
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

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

# Repair hold at both corners of both modes to a margin of 0, so that no end rests on a negative margin. At 0 the
# router also pads ends that meet hold by a few ps, which costs buffers.
repair_timing -hold -hold_margin 0 -skip_last_gasp
report_scenes repaired

# Place new and resized cells with every unchanged one locked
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

proc microns {dbu} {
    return [format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Write a line for each cell that repair swapped, resized or moved
set lines {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $fill_cells $master] >= 0} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $start_cells $name] start_master location orient
    dict unset start_cells $name
    if {$master ne $start_master} {
        lappend lines "[list replace_cell $name $master] ;# was $start_master"
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lassign [$inst getLocation] x y
        set command [list place_inst -name $name -location [list [microns $x] [microns $y]] -orientation [$inst getOrient]]
        lappend lines "$command ;# $master, was at [lmap v $location { microns $v }] $orient"
    }
}

# Stop on removed cells, which the round may not do
foreach {name cell} $start_cells {
    if {[lsearch -exact $fill_cells [lindex $cell 0]] < 0} {
        error "ECO: repair removed $name ([lindex $cell 0]), which the round does not allow"
    }
}

# Write each new buffer with the loads that it took over. The router names a new cell and net from the given
# names and a count of its own, so a buffer that drives another new one could not be written, and stops here.
foreach inst $added {
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [[$iterm getNet] getName]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    if {![dict exists $start_nets $input_net]} {
        error "ECO: new cell [$inst getName] is driven by the new net $input_net"
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$output_net getBTerms] {
        lappend loads [$bterm getName]
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set command [list insert_buffer -buffer_cell $master -load_pins [lsort $loads] -buffer_name [$inst getName] \
        -net_name [$output_net getName] -location [list [microns $x] [microns $y]]]
    lappend lines "$command ;# on $input_net"
}

# Write the list under its header
set base_md5 [lindex [exec md5sum $::env(ECO_START_DEF)] 0]
set out [open $::env(ECO_CHANGES) w]
puts $out "# ECO round 1 change list"
puts $out "#"
puts $out "# Generated by eco/generate.tcl (make eco-generate) from repair on the routed base"
puts $out "# [file tail $::env(ECO_START_DEF)], DEF md5 $base_md5. Run make eco-generate again rather than editing it."
puts $out ""
puts $out [join $lines \n]
close $out
puts "ECO: [llength $lines] lines written to $::env(ECO_CHANGES)"
