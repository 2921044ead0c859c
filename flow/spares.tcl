# Spare cells

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
read_db $flow_dir/4_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]

# Collect the registers, the macros' keep-outs and the read corridor
set registers {}
set keepouts {}
set staging {}
set chunk_tables {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[$master getName] eq $staging_master} {
            lappend staging $box
        } elseif {[$master getName] eq $chunk_master} {
            lappend chunk_tables $box
        }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend registers [list [$box xCenter] [$box yCenter]]
    }
}
set row_left [tcl::mathfunc::min {*}[lmap box $staging { $box xMin }]]
set row_right [tcl::mathfunc::max {*}[lmap box $staging { $box xMax }]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $staging { $box yMin }]]
set chunk_top [tcl::mathfunc::max {*}[lmap box $chunk_tables { $box yMax }]]
set corridor [list [expr {$row_left - $halo}] [expr {$chunk_top + $halo}] [expr {$row_right + $halo}] \
    [expr {$row_bottom - $halo}]]
lappend keepouts $corridor
puts [format "Spare cells: %d registers, %d keep-outs, read corridor from y %.1f to %.1f um" [llength $registers] \
    [llength $keepouts] [expr {[lindex $corridor 1] / double($dbu)}] [expr {[lindex $corridor 3] / double($dbu)}]]

# Lay out one set in rows, widest cells first, and note its size
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set members {}
foreach {kind master count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $kind $index [$db findMaster $master]]
    }
}
lappend members [list tie 0 [$db findMaster $spare_tie]]
foreach member $members {
    if {[lindex $member 2] eq "NULL"} {
        error "Spare cells: no master for [lindex $member 0]"
    }
}
set members [lsort -decreasing -integer -command {apply {{a b} {
    expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $members]
set row_widths [lrepeat $spare_rows 0]
set layout {}
foreach member $members {
    set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
    lappend layout [list {*}$member $row [lindex $row_widths $row]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [[lindex $member 2] getWidth]}]
}
set set_width [tcl::mathfunc::max {*}$row_widths]
set set_height [expr {$spare_rows * $row_height}]
puts [format "Spare cells: %d cells a set in %d rows, %.2f x %.2f um" [llength $members] $spare_rows \
    [expr {$set_width / double($dbu)}] [expr {$set_height / double($dbu)}]]

# Offer a site wherever a whole set, with its clearance, stays inside the core and clear of every keep-out
set step [expr {round($spare_site_step * $dbu)}]
set clearance [expr {round($spare_clearance * $dbu)}]
set half_x [expr {$set_width / 2 + $clearance}]
set half_y [expr {$set_height / 2 + $clearance}]
set sites {}
for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax]} {incr x $step} {
    for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax]} {incr y $step} {
        if {$x - $half_x < [$core xMin] || $x + $half_x > [$core xMax] ||
            $y - $half_y < [$core yMin] || $y + $half_y > [$core yMax]} {
            continue
        }
        set clear 1
        foreach box $keepouts {
            lassign $box x_min y_min x_max y_max
            if {$x + $half_x > $x_min && $x - $half_x < $x_max && $y + $half_y > $y_min && $y - $half_y < $y_max} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend sites [list $x $y]
        }
    }
}

# Count the registers on a grid of the site step
set bins [dict create]
foreach register $registers {
    lassign $register x y
    dict incr bins "[expr {$x / $step}] [expr {$y / $step}]"
}

# Note for each site the register bins within the last reach, each with its distance
set reach [expr {$spare_design_reach * $dbu}]
set last_reach [expr {$spare_last_reach * $dbu}]
set span [expr {int(ceil($last_reach / $step)) + 1}]
set site_bins {}
foreach site $sites {
    lassign $site x y
    set column [expr {$x / $step}]
    set row [expr {$y / $step}]
    set near {}
    for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
        for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
            if {![dict exists $bins "$i $j"]} {
                continue
            }
            set distance [expr {hypot(($i + 0.5) * $step - $x, ($j + 0.5) * $step - $y)}]
            if {$distance <= $last_reach} {
                lappend near [list "$i $j" $distance]
            }
        }
    }
    lappend site_bins $near
}

# Choose sites greedily, each time the one that reaches the most registers that no chosen set reaches yet. The
# registers over the chunk tables lie further than the design reach from any site, because the read corridor
# and the tables' halos hold no set, so the last registers are taken at the last reach.
proc spacing_ok {index chosen spacing} {
    global sites
    lassign [lindex $sites $index] x y
    foreach other $chosen {
        if {hypot($x - [lindex $sites $other 0], $y - [lindex $sites $other 1]) < $spacing} {
            return 0
        }
    }
    return 1
}
set open $bins
set chosen {}
set limit $reach
set spacing [expr {$spare_spacing * $dbu}]
while {[dict size $open]} {
    set best -1
    set best_count 0
    set index 0
    foreach near $site_bins {
        if {![spacing_ok $index $chosen $spacing]} {
            incr index
            continue
        }
        set count 0
        foreach entry $near {
            lassign $entry bin distance
            if {$distance <= $limit && [dict exists $open $bin]} {
                incr count [dict get $open $bin]
            }
        }
        if {$count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0 && $spacing > 0} {
        set spacing 0
        continue
    }
    if {$best < 0 && $limit < $last_reach} {
        puts "Spare cells: [tcl::mathop::+ {*}[dict values $open]] registers lie beyond the design reach,\
            taken at $spare_last_reach um"
        set limit $last_reach
        continue
    }
    if {$best < 0} {
        error "Spare cells: [tcl::mathop::+ {*}[dict values $open]] registers lie beyond reach of every site"
    }
    lappend chosen $best
    foreach entry [lindex $site_bins $best] {
        lassign $entry bin distance
        if {$distance <= $limit} {
            dict unset open $bin
        }
    }
}

# Drop a set whose registers all lie within reach of other sets, latest choice first. A register counts at the
# design reach where a chosen set has it there, and at the last reach otherwise.
proc reach_counts {chosen limit} {
    global site_bins
    set counts [dict create]
    foreach site $chosen {
        foreach entry [lindex $site_bins $site] {
            lassign $entry bin distance
            if {$distance <= $limit} {
                dict incr counts $bin
            }
        }
    }
    return $counts
}
set near_counts [reach_counts $chosen $reach]
set far_counts [reach_counts $chosen $last_reach]
foreach site [lreverse $chosen] {
    set needed 0
    foreach entry [lindex $site_bins $site] {
        lassign $entry bin distance
        if {[dict exists $near_counts $bin]} {
            set needed [expr {$distance <= $reach && [dict get $near_counts $bin] == 1}]
        } else {
            set needed [expr {[dict get $far_counts $bin] == 1}]
        }
        if {$needed} {
            break
        }
    }
    if {$needed} {
        continue
    }
    set chosen [lsearch -all -inline -not -exact $chosen $site]
    foreach entry [lindex $site_bins $site] {
        lassign $entry bin distance
        if {$distance <= $reach} {
            dict incr near_counts $bin -1
            if {[dict get $near_counts $bin] == 0} {
                error "Spare cells: pruning left bin $bin out of reach"
            }
        }
        dict incr far_counts $bin -1
    }
}
set cover_sets [llength $chosen]

# Add sets where the registers are densest, one reach apart, until the spares make up their share of the cells
set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        incr cell_count
    }
}
set per_set [expr {[llength $members] - 1}]
set needed [expr {int(ceil($spare_share * ($cell_count + $per_set) / (1.0 - $spare_share) / $per_set))}]
while {[llength $chosen] < $needed} {
    set best -1
    set best_count 0
    set index 0
    foreach near $site_bins site $sites {
        set apart 1
        foreach other $chosen {
            if {hypot([lindex $site 0] - [lindex $sites $other 0], [lindex $site 1] - [lindex $sites $other 1]) < $reach} {
                set apart 0
                break
            }
        }
        set count 0
        foreach entry $near {
            lassign $entry bin distance
            if {$distance <= $reach} {
                incr count [dict get $bins $bin]
            }
        }
        if {$apart && $count > $best_count} {
            set best $index
            set best_count $count
        }
        incr index
    }
    if {$best < 0} {
        error "Spare cells: no site left one reach from every set"
    }
    lappend chosen $best
}
puts "Spare cells: [llength $chosen] sets, $cover_sets of them to reach every register within\
    $spare_design_reach um, for $cell_count cells"

# Find or make the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
set clock [[$block findBTerm clk] getNet]
if {$scan_en eq "NULL" || $clock eq "NULL"} {
    error "Spare cells: scan_en or clk has no net"
}

# Find the row that holds a y coordinate
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "Spare cells: no row at y $y"
}

# Create each set around its site. Every gate input and the flops' data inputs go to the set's tie cell. The flops
# take their clock from the set's own clock gate, whose enable is tied low and whose test enable is scan_en, so
# they hold in functional mode and shift with the chains. The gates are dont_touch, the flops and the clock gate
# stay free for the tree builder.
set set_index 0
set spare_count 0
foreach site_index [lsort -integer -command {apply {{a b} {
    global sites
    lassign [lindex $sites $a] ax ay
    lassign [lindex $sites $b] bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}}} $chosen] {
    lassign [lindex $sites $site_index] x y
    set prefix [format "%ss%02d" $spare_prefix $set_index]
    set left [expr {[$core xMin] + (($x - $set_width / 2 - [$core xMin]) / $site_width) * $site_width}]
    set bottom [[row_at [expr {$y - $set_height / 2}]] getBBox]
    set bottom [$bottom yMin]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    set clock_net [odb::dbNet_create $block ${prefix}_clock]
    $clock_net setSigType CLOCK
    set cells {}
    foreach entry $layout {
        lassign $entry kind index master row offset
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        set row_y [expr {$bottom + $row * $row_height}]
        $inst setOrient [[row_at $row_y] getOrient]
        $inst setLocation [expr {$left + $offset}] $row_y
        $inst setPlacementStatus PLACED
        lappend cells [list $kind $inst]
    }
    foreach entry $cells {
        lassign $entry kind inst
        switch -- $kind {
            tie {
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
            }
            flop {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_en
                [$inst findITerm CLK] connect $clock_net
            }
            icg {
                [$inst findITerm ENA] connect $tie_net
                [$inst findITerm SE] connect $scan_en
                [$inst findITerm CLK] connect $clock
                [$inst findITerm GCLK] connect $clock_net
            }
            default {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
        }
        if {$kind ne "tie"} {
            incr spare_count
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "Spare cells: %s at (%.1f, %.1f) um" $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr set_index
}
puts [format "Spare cells: %d spare cells in %d sets, %.2f%% of %d standard cells" $spare_count $set_index \
    [expr {100.0 * $spare_count / ($cell_count + $spare_count + $set_index)}] \
    [expr {$cell_count + $spare_count + $set_index}]]

# Connect the new cells' supply pins
global_connect

write_db $flow_dir/4_spares.odb
write_def $flow_dir/4_spares.def
