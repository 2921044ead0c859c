# Clock tree

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/corners.tcl
read_db $flow_dir/6_place.odb
define_mode_scenes func $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires on the upper layers that the trunk and the upper tree take, not on the platform's mean
set_wire_rc -clock -layer $clock_wire_layer

# Find the centre of the core clock's sinks, the flops behind the clock gates included
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set gated [[$inst findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend sinks {*}[clock_sinks $gated]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set sink_x 0.0
set sink_y 0.0
set sinks [clock_sinks $port_net]
foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sink_x [expr {$sink_x + [$box xCenter]}]
    set sink_y [expr {$sink_y + [$box yCenter]}]
}
set centre_x [expr {$sink_x / [llength $sinks]}]
set centre_y [expr {$sink_y / [llength $sinks]}]

# Pull the centre out of any macro and its halo, to the nearest edge, because the tree's root must stand in a row
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $halo}]
    set x_max [expr {[$box xMax] + $halo}]
    set y_min [expr {[$box yMin] - $halo}]
    set y_max [expr {[$box yMax] + $halo}]
    if {$centre_x > $x_min && $centre_x < $x_max && $centre_y > $y_min && $centre_y < $y_max} {
        set moves [list [list [expr {$centre_x - $x_min}] x $x_min] [list [expr {$x_max - $centre_x}] x $x_max] \
            [list [expr {$centre_y - $y_min}] y $y_min] [list [expr {$y_max - $centre_y}] y $y_max]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance axis edge
        set centre_$axis $edge
    }
}
puts [format "Clock tree: %d sinks of clk, trunk ends at (%.1f, %.1f) um" [llength $sinks] \
    [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# Take the macro clock pins off the clock. The tree builder would give the macros a tree of their own, whose
# arrival lies far from the flops', so they join the register tree once it is built.
set macro_clock_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off clk"

# Buffer the trunk from the corner pin to the centre, in equal segments. A buffer goes in after the driver of the
# net that holds the loads, so that net moves on down the chain and ends as the root of the tree.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [$pin_box xCenter]
set pin_y [$pin_box yCenter]
set root_net [$port_net getName]
set trunk_buffers {}
for {set segment 0} {$segment < $trunk_segments} {incr segment} {
    set share [expr {double($segment) / $trunk_segments}]
    set x [expr {($pin_x + $share * ($centre_x - $pin_x)) / $dbu}]
    set y [expr {($pin_y + $share * ($centre_y - $pin_y)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -net $root_net -location [list $x $y] \
        -buffer_name clock_trunk -net_name clock_trunk]
    lappend trunk_buffers [get_full_name $buffer]
    set root_net [[[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] getName]
}
set trunk_nets [lmap name $trunk_buffers { [[[$block findInst $name] findITerm A] getNet] getName }]
detailed_placement

# Keep the trunk out of the builder's hands, which otherwise gathers its buffers at the root and buffers the port
# again
set_dont_touch [get_cells $trunk_buffers]
set_dont_touch [get_nets $trunk_nets]
puts "Clock tree: trunk of $trunk_segments $trunk_buffer on [join $trunk_nets {, }], root net $root_net"

# Build the trees of clk and pclk below the trunk with a bound on skew, which the builder otherwise spends on
# timing. The tree may use SLVT, which the repairs may not.
unset_dont_use [get_lib_cells $tree_buffers]
source $::env(PNR_HOOKS)
build_clock_tree $root_buffer $tree_buffers $tree_max_skew
set_dont_use $dont_use_cells
foreach name $trunk_buffers {
    set box [[$block findInst $name] getBBox]
    puts [format "Clock tree: trunk buffer %s at (%.1f, %.1f) um" $name [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}]]
}

# Follow a clock net back to its port, and tell whether a clock gate lies on the way
proc clock_root {net} {
    set gated 0
    while {1} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gated]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
        if {$net eq "NULL"} {
            return {}
        }
    }
}

# Collect the ungated nets of the clk tree below the trunk, each with its driver's place
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $trunk_nets || [clock_root $net] ne {clk 0}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend tree_nets [list $net [$iterm getInst] [$box xCenter] [$box yCenter]]
        }
    }
}

# Time the tree on estimated wires, for the mean flop arrival and the arrival at each tree net. The clocks must be
# propagated first, because arrivals read before that mix ideal and propagated latency. The spare flops behind
# their closed clock gates have no arrival and are left out.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
proc time_tree {} {
    global target candidates tree_nets
    set flop_arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] && $arrival > -1e30} {
            lappend flop_arrivals $arrival
        }
    }
    set target [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set candidates {}
    foreach entry $tree_nets {
        lassign $entry net driver x y
        set pin [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]
        lappend candidates [list $net [get_property $pin arrival_max_rise] $x $y]
    }
}
estimate_parasitics -placement
time_tree
puts [format "Clock tree: mean flop arrival %.1f ps on placement wires" $target]

# Give each macro a clock buffer of its own on the pins' side, outside the halo. A table macro's buffer stands a
# little below its clock pins. A staging macro's stands at the foot of its pin column, on the logic side of the
# row, because no tree net reaches the top of the column and the router is shortest of tracks there.
set macro_buffers {}
foreach inst_name [lsort -unique [lmap entry $macro_clock_pins { lindex $entry 0 }]] {
    set inst [$block findInst $inst_name]
    set macro_box [$inst getBBox]
    set terms [lmap entry $macro_clock_pins { expr {[lindex $entry 0] eq $inst_name ? [lindex $entry 1] : [continue]} }]
    set pin_box [[$inst findITerm [lindex $terms 0]] getBBox]
    if {[[$inst getMaster] getName] eq $staging_master} {
        set y [expr {[$macro_box yMin] - $halo - round($macro_buffer_drop * $dbu)}]
    } else {
        set y [expr {max([$pin_box yCenter] - round($macro_buffer_drop * $dbu), [[$block getCoreArea] yMin])}]
    }
    if {[$pin_box xCenter] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xCenter]} {
        set x [expr {[$macro_box xMin] - $halo - $dbu}]
    } else {
        set x [expr {[$macro_box xMax] + $halo + $dbu}]
    }
    set net [odb::dbNet_create $block "${inst_name}_clock"]
    $net setSigType CLOCK
    foreach term $terms {
        [$inst findITerm $term] connect $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "${inst_name}_clock_buffer"]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend macro_buffers [list $inst_name $buffer $x $y]
}
detailed_placement

# Feed each macro buffer first from the nearest tree net that arrives early enough. Only nets whose driver lies
# within reach are taken, because a long feed loads an upper tree net, which delays every flop below it. Where no
# net lies within reach, the reach grows in steps of itself.
set reach [expr {round($macro_feed_reach * $dbu)}]
proc feed_choices {x y} {
    global candidates target reach macro_feed_window macro_buffer_delay
    for {set limit $reach} {$limit <= 4 * $reach} {incr limit $reach} {
        set choices {}
        foreach candidate $candidates {
            lassign $candidate net arrival net_x net_y
            set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
            if {$distance <= $limit && $arrival >= $target - $macro_feed_window
                && $arrival <= $target - $macro_buffer_delay} {
                lappend choices [list $distance $net $arrival]
            }
        }
        if {[llength $choices]} {
            break
        }
    }
    return [lsort -real -index 0 $choices]
}
foreach entry $macro_buffers {
    lassign $entry inst_name buffer x y
    set choices [feed_choices $x $y]
    if {![llength $choices]} {
        error "no clock tree net within [expr {4 * $macro_feed_reach}] um of the clock buffer of $inst_name"
    }
    [$buffer findITerm A] connect [lindex $choices 0 1]
}

# Balance the macros on globally routed wires. The placement estimate missed the routed delay of a long clock wire
# by up to 60 ps, and the global route missed it by about 10 ps more or less than the flops' own wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_global_routing_layer_adjustment M6 $m6_adjustment
proc macro_arrival {inst_name} {
    set latest 0
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[string match "${inst_name}_clock*" [get_full_name [get_nets -of_objects $pin]]]} {
            set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
    }
    return $latest
}
proc pin_arrival {inst term} {
    return [get_property [get_pins [$inst getName]/$term] arrival_max_rise]
}

# Move each feed to the net that the macro's own branch delay brings nearest the mean flop, where that gains more
# than the feed's own error, and give a macro that still comes early a second buffer for the delay. The last pass
# only reports.
for {set pass 0} {$pass <= $macro_feed_passes} {incr pass} {
    global_route
    estimate_parasitics -global_routing
    time_tree
    puts [format "Clock tree: pass %d, mean flop arrival %.1f ps on global routes" $pass $target]
    foreach entry $macro_buffers {
        lassign $entry inst_name buffer x y
        set current [[$buffer findITerm A] getNet]
        set arrival [macro_arrival $inst_name]
        puts [format "Clock tree: %s clocked at %.1f ps from %s" $inst_name $arrival [$current getName]]
        if {$pass == $macro_feed_passes} {
            continue
        }
        set driver ""
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set branch [expr {$arrival - [pin_arrival $driver Y]}]
        set best $current
        set best_arrival $arrival
        foreach choice [feed_choices $x $y] {
            lassign $choice distance net net_arrival
            if {abs($net_arrival + $branch - $target) < abs($best_arrival - $target) - $macro_feed_gain} {
                set best $net
                set best_arrival [expr {$net_arrival + $branch}]
            }
        }
        if {$best ne $current} {
            [$buffer findITerm A] connect $best
        }
        if {$best_arrival < $target - $macro_early_limit && [$block findInst ${inst_name}_clock_delay] eq "NULL"} {
            insert_buffer -buffer_cell $macro_clock_buffer -net ${inst_name}_clock \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${inst_name}_clock_delay -net_name ${inst_name}_clock_delayed
        }
    }
    detailed_placement
}
estimate_parasitics -placement

# Take the port budgets from the built tree, with the macro pins on it
read_sdc -mode func $::env(SDC)
estimate_parasitics -placement
puts [format "Clock tree: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Repair setup, then hold at both corners in functional mode
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair hold in shift mode too, where every scan flop's SI is live. Its scenes stay for the rest of the stage.
define_mode_scenes shift $::env(SHIFT_SDC)
estimate_parasitics -placement
puts [format "Clock tree: shift mode before repair, hold WNS %.1f ps at SS, %.1f ps at FF" \
    [worst_slack -min -scene shift_slow] [worst_slack -min -scene shift_fast]]
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
global_connect

write_db $flow_dir/7_cts.odb
write_def $flow_dir/7_cts.def

# Report the buffer tree of scan_en, which placement built with the test controls' case analysis lifted
set tree_buffers_seen 0
set tree_levels 0
set tree_loads 0
set largest_fanout 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set largest_fanout [expr {max($largest_fanout, [llength $loads])}]
        foreach iterm $loads {
            if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                incr tree_buffers_seen
                lappend next [[[$iterm getInst] findITerm Y] getNet]
            } else {
                incr tree_loads
            }
        }
    }
    if {[llength $next]} {
        incr tree_levels
    }
    set nets $next
}
puts "Clock tree: scan_en tree of $tree_buffers_seen buffers in $tree_levels levels, $tree_loads loads,\
    largest fanout $largest_fanout"

# Report each scene
estimate_parasitics -placement
report_design_area
foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "Clock tree: %-10s setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, TNS %7.1f ps" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
puts [format "Clock tree: area %.1f um2 with the macros, %d instances" [expr {[rsz::design_area] * 1e12}] \
    [llength [$block getInsts]]]
report_checks -path_delay max -scene func_slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    > $flow_dir/7_cts_timing.rpt
report_checks -path_delay min -scene func_fast -group_path_count 3 -fields {fanout capacitance slew} -digits 1 \
    >> $flow_dir/7_cts_timing.rpt
report_checks -path_delay max -scene shift_slow -group_path_count 3 -digits 1 >> $flow_dir/7_cts_timing.rpt
