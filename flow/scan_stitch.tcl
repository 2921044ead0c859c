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

# Cut the core clock's curve into equal chains, and give the APB clock its own chain
set chains {}
set core_flops [lmap entry [lsort -integer -index 0 [dict get $flops clk]] { lindex $entry 1 }]
set core_chains [expr {$chain_count - 1}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [list clk [lrange $core_flops $first $last]]
}
set apb_flops [lmap entry [lsort -integer -index 0 [dict get $flops pclk]] { lindex $entry 1 }]
lappend chains [list pclk $apb_flops]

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

proc distance {bterm inst} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$inst getBBox]
    expr {abs([$pin xCenter] - [$box xCenter]) + abs([$pin yCenter] - [$box yCenter])}
}

# Stitch each chain from scan_in to scan_out. The chain starts at whichever end lies nearer its scan_in pin.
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
    if {[distance $scan_in [lindex $members end]] < [distance $scan_in [lindex $members 0]]} {
        set members [lreverse $members]
    }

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
