# Scan chain stitch

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/4_spares.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap term [$driver getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }]
        if {[llength $inputs] != 1} {
            error "Scan stitch: clock of [[$iterm getInst] getName] passes [$driver getName]"
        }
        set net [[lindex $inputs 0] getNet]
    }
    error "Scan stitch: clock of [[$iterm getInst] getName] reaches no port"
}

# Index of a point on a Hilbert curve over a grid of 2^order by 2^order
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Sort the scan flops of each clock along a Hilbert curve over the core, which keeps neighbours on the curve
# close on the die
set core [$block getCoreArea]
set order 10
set cells [expr {(1 << $order) - 1}]
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    set x [expr {int($cells * (([$box xCenter] - [$core xMin]) / double([$core dx])))}]
    set y [expr {int($cells * (([$box yCenter] - [$core yMin]) / double([$core dy])))}]
    set x [expr {min(max($x, 0), $cells)}]
    set y [expr {min(max($y, 0), $cells)}]
    dict lappend flops $clock [list [hilbert_index $order $x $y] $inst]
}
dict for {clock entries} $flops {
    puts "Scan stitch: [llength $entries] scan flops on $clock"
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk pclk}} {
        error "Scan stitch: scan flops on unexpected clock $clock"
    }
}

# Keep the spare flops off the curve. They close the core clock's chains, so that no working flop's scan input
# reads a flop that is clocked in no functional state, and equivalence never has to reason through one.
set spare_flops {}
set working {}
foreach entry [lsort -integer -index 0 [dict get $flops clk]] {
    set inst [lindex $entry 1]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend working $inst
    }
}

# Cut the core clock's curve into chains of equal length, spares included, and give the APB clock its own chain
set core_chains [expr {$chain_count - 1}]
set core_count [expr {[llength $working] + [llength $spare_flops]}]
set chains {}
set tail_sizes {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {($chain + 1) * $core_count / $core_chains - $chain * $core_count / $core_chains}]
    set tail [expr {($chain + 1) * [llength $spare_flops] / $core_chains - $chain * [llength $spare_flops] / $core_chains}]
    set last [expr {$first + $length - $tail - 1}]
    lappend chains [list clk [lrange $working $first $last]]
    lappend tail_sizes $tail
    set first [expr {$last + 1}]
}
set apb_flops [lmap entry [lsort -integer -index 0 [dict get $flops pclk]] { lindex $entry 1 }]
lappend chains [list pclk $apb_flops]

proc distance {bterm inst} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    expr {abs([$pin xCenter] - [$box xCenter]) + abs([$pin yCenter] - [$box yCenter])}
}

proc inst_distance {first second} {
    set one [$first getBBox]
    set two [$second getBBox]
    expr {abs([$one xCenter] - [$two xCenter]) + abs([$one yCenter] - [$two yCenter])}
}

# Turn each chain to start at whichever end lies nearer its scan_in pin
set turned {}
set index 0
foreach entry $chains {
    lassign $entry clock members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[distance $scan_in [lindex $members end]] < [distance $scan_in [lindex $members 0]]} {
        set members [lreverse $members]
    }
    lappend turned [list $clock $members]
    incr index
}
set chains $turned

# Solve a square assignment of rows to columns at the least total cost, by the Hungarian method with
# potentials. Returns the column of each row.
proc least_cost_assignment {cost} {
    set size [llength $cost]
    for {set index 0} {$index <= $size} {incr index} {
        set row_potential($index) 0
        set column_potential($index) 0
        set owner($index) 0
        set way($index) 0
    }
    for {set row 1} {$row <= $size} {incr row} {
        set owner(0) $row
        set column 0
        for {set index 0} {$index <= $size} {incr index} {
            set slack($index) 1e18
            set used($index) 0
        }
        while {1} {
            set used($column) 1
            set current $owner($column)
            set costs [lindex $cost [expr {$current - 1}]]
            set delta 1e18
            set next 0
            for {set index 1} {$index <= $size} {incr index} {
                if {$used($index)} {
                    continue
                }
                set reduced [expr {[lindex $costs [expr {$index - 1}]] - $row_potential($current) - $column_potential($index)}]
                if {$reduced < $slack($index)} {
                    set slack($index) $reduced
                    set way($index) $column
                }
                if {$slack($index) < $delta} {
                    set delta $slack($index)
                    set next $index
                }
            }
            for {set index 0} {$index <= $size} {incr index} {
                if {$used($index)} {
                    set row_potential($owner($index)) [expr {$row_potential($owner($index)) + $delta}]
                    set column_potential($index) [expr {$column_potential($index) - $delta}]
                } else {
                    set slack($index) [expr {$slack($index) - $delta}]
                }
            }
            set column $next
            if {$owner($column) == 0} {
                break
            }
        }
        while {$column} {
            set previous $way($column)
            set owner($column) $owner($previous)
            set column $previous
        }
    }
    set result [lrepeat $size 0]
    for {set index 1} {$index <= $size} {incr index} {
        lset result [expr {$owner($index) - 1}] [expr {$index - 1}]
    }
    return $result
}

# Share the spare flops out among the core chains at the least total detour on the wire that each chain
# already runs from its last working flop to its scan_out pin. A spare flop inside that wire's box costs nothing.
set slots {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend slots {*}[lrepeat [lindex $tail_sizes $chain] $chain]
}
set ends [lmap entry [lrange $chains 0 end-1] { lindex $entry 1 end }]
set outs {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend outs [$block findBTerm "scan_out\[$chain\]"]
}
set cost [lmap inst $spare_flops {
    lmap chain $slots {
        set end [lindex $ends $chain]
        set out [lindex $outs $chain]
        expr {[inst_distance $end $inst] + [distance $out $inst] - [distance $out $end]}
    }
}]
set tails [dict create]
foreach inst $spare_flops slot [least_cost_assignment $cost] {
    dict lappend tails [lindex $slots $slot] $inst
}

# Walk each chain's spare flops from its last working flop towards scan_out, farthest from the pin first
set added 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lindex $chains $chain 1]
    set out [lindex $outs $chain]
    set direct [distance $out [lindex $members end]]
    set order [lmap inst [dict get $tails $chain] { list [distance $out $inst] $inst }]
    set here [lindex $members end]
    set length 0
    foreach entry [lsort -integer -decreasing -index 0 $order] {
        set inst [lindex $entry 1]
        incr length [inst_distance $here $inst]
        lappend members $inst
        set here $inst
    }
    incr added [expr {$length + [distance $out $here] - $direct}]
    lset chains $chain 1 $members
}
puts "Scan stitch: [llength $spare_flops] spare flops close the core chains, which adds [format %.0f [expr {double($added) / $dbu}]] um of chain wire"

# Return the net on a pin, making one if the pin is open
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove a net that drives nothing, with the cells behind it that then drive nothing either
proc remove_unloaded {net} {
    set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $loads] || [llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set used [lmap term [$inst getITerms] {
            expr {[$term isOutputSignal] && [$term getNet] ne "NULL" ? $term : [continue]}
        }]
        if {[llength $used]} {
            continue
        }
        set inputs [lmap term [$inst getITerms] {
            expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? [$term getNet] : [continue]}
        }]
        incr ::removed
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] {
            remove_unloaded $input
        }
    }
}

# Stitch each chain from scan_in to scan_out
set chain_file [open $flow_dir/$design.chains w]
puts $chain_file "# Scan chains in shift order from scan_in to scan_out. Every stage inverts, because QN drives the next SI."
puts $chain_file "# chain <index> <clock> <scan_in> <scan_out> <length>"
puts $chain_file "# <index> <position> <instance>"
set index 0
set removed 0
foreach entry $chains {
    lassign $entry clock members
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Drive the first stage from scan_in
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [pin_net [$inst findITerm QN] "scan_chain${index}_[$inst getId]"]
    }

    # Take scan_out off its constant, then drive it from the last stage
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        remove_unloaded $old
    }
    $scan_out connect $net

    puts $chain_file "chain $index $clock [$scan_in getName] [$scan_out getName] [llength $members]"
    set position 0
    foreach inst $members {
        puts $chain_file "$index $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
    puts "Scan stitch: chain $index on $clock, [llength $members] flops"
    incr index
}
close $chain_file
puts "Scan stitch: $removed cells removed that drove only the scan outputs"

write_db $flow_dir/5_scan_stitch.odb
write_def $flow_dir/5_scan_stitch.def
write_verilog $flow_dir/5_scan_stitch.v
