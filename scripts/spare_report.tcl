# Spare cell count and reach

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
read_db $::env(SPARE_DB)
set reach_limit [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : $spare_reach}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
set failures 0
proc fail {message} {
    puts "spare_report: FAIL, $message"
    incr ::failures
}

# Sort the cells into spares, registers, macros and the rest
set sets [dict create]
set registers {}
set staging {}
set chunk_tables {}
set keepouts {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {$name eq $staging_master} {
            lappend staging $box
        } elseif {$name eq $chunk_master} {
            lappend chunk_tables $box
        }
        continue
    }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr cell_count
    if {[regexp "^${spare_prefix}(s\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> set_name kind]} {
        dict lappend sets $set_name [list $kind $inst]
    } elseif {[string match $spare_prefix* [$inst getName]]} {
        fail "[$inst getName] has the spare prefix but no set and kind"
    }
    if {[$master isSequential] && ![string match ICG* $name]} {
        lappend registers $inst
    }
}
set row_left [tcl::mathfunc::min {*}[lmap box $staging { $box xMin }]]
set row_right [tcl::mathfunc::max {*}[lmap box $staging { $box xMax }]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $staging { $box yMin }]]
set chunk_top [tcl::mathfunc::max {*}[lmap box $chunk_tables { $box yMax }]]
lappend keepouts [list "read corridor" [expr {$row_left - $halo}] [expr {$chunk_top + $halo}] \
    [expr {$row_right + $halo}] [expr {$row_bottom - $halo}]]

# Check each set's mix, its cells' keep-outs and connections, and find its centre
set mix [dict create]
foreach {kind master count} $spare_mix {
    dict set mix $kind [list $master $count]
}
dict set mix tie [list $spare_tie 1]
# Follow a net back through buffers to the port that drives it
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Strip drive strength and Vt, which the tree builder and repair may change on the free flops and clock gates
proc cell_type {master} {
    regsub {x[0-9p]+(f)?_ASAP7_75t_(R|L|SL)$} $master {}
}
set centres {}
set spare_count 0
set kind_counts [dict create]
dict for {set_name members} $sets {
    set full 1
    dict for {kind entry} $mix {
        lassign $entry master count
        set found [lmap member $members {
            expr {[lindex $member 0] eq $kind &&
                  [cell_type [[[lindex $member 1] getMaster] getName]] eq [cell_type $master] ? 1 : [continue]}
        }]
        if {[llength $found] != $count} {
            fail "$set_name holds [llength $found] $kind cells of $master, not $count"
            set full 0
        }
    }
    set x 0.0
    set y 0.0
    set tie_net ""
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "tie"} {
            set tie_net [[$inst findITerm L] getNet]
        }
    }
    foreach member $members {
        lassign $member kind inst
        set box [$inst getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
        foreach keepout $keepouts {
            lassign $keepout what x_min y_min x_max y_max
            if {[$box xMax] > $x_min && [$box xMin] < $x_max && [$box yMax] > $y_min && [$box yMin] < $y_max} {
                fail "[$inst getName] stands in the keep-out of $what"
            }
        }
        if {$kind ne "tie"} {
            incr spare_count
            dict incr kind_counts $kind
        }
        switch -- $kind {
            flop {
                if {[$inst isDoNotTouch]} {
                    fail "[$inst getName] is dont_touch, which stops the tree builder"
                }
                if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en" || [[$inst findITerm SI] getNet] eq "NULL"} {
                    fail "[$inst getName] is not on scan_en and a chain"
                }
            }
            icg {
                if {[[$inst findITerm ENA] getNet] ne $tie_net || [driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
                    fail "[$inst getName] has its enable off the tie or its test enable off scan_en"
                }
            }
            tie {
                if {![$inst isDoNotTouch]} {
                    fail "[$inst getName] is not dont_touch"
                }
            }
            default {
                if {![$inst isDoNotTouch]} {
                    fail "[$inst getName] is not dont_touch"
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                        fail "[$inst getName]/[[$iterm getMTerm] getName] is not tied"
                    }
                }
            }
        }
    }
    if {$full} {
        lappend centres [list $set_name [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
}
puts [format "spare_report: %d sets, %d full, %d spare cells and %d ties" [dict size $sets] [llength $centres] \
    $spare_count [expr {[dict size $sets]}]]
puts "spare_report: by kind, [join [lmap {kind count} $kind_counts { string cat $kind " " $count }] {, }]"
if {![llength $centres]} {
    fail "no full set"
    exit 1
}

# Hold the spares to their share of the standard cells
set share [expr {double($spare_count) / $cell_count}]
puts [format "spare_report: %d spare cells of %d standard cells, %.2f%% (at least %.2f%%)" $spare_count $cell_count \
    [expr {100 * $share}] [expr {100 * $spare_share_limit}]]
if {$share < $spare_share_limit} {
    fail [format "spares are %.2f%% of the standard cells" [expr {100 * $share}]]
}

# Measure each register's distance to the nearest full set, and count the registers that each set serves
set served [dict create]
set worst 0.0
set worst_register ""
set outside 0
set limit [expr {$reach_limit * $dbu}]
foreach inst $registers {
    set box [$inst getBBox]
    set nearest Inf
    set nearest_set ""
    foreach centre $centres {
        lassign $centre set_name x y
        set distance [expr {hypot([$box xCenter] - $x, [$box yCenter] - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_set $set_name
        }
    }
    dict incr served $nearest_set
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
    if {$nearest > $limit} {
        incr outside
        if {$outside <= 5} {
            fail [format "%s lies %.1f um from the nearest full set" [$inst getName] [expr {$nearest / $dbu}]]
        }
    }
}
foreach centre [lsort -index 0 $centres] {
    lassign $centre set_name x y
    puts [format "spare_report: %s at (%.1f, %.1f) um, nearest set of %d registers" $set_name \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[dict exists $served $set_name] ? [dict get $served $set_name] : 0}]]
}
puts [format "spare_report: %d registers, farthest %.1f um from a full set (%s), %d beyond %.1f um" \
    [llength $registers] [expr {$worst / $dbu}] $worst_register $outside $reach_limit]

if {$failures} {
    puts "spare_report: FAIL, $failures findings"
    exit 1
}
puts "spare_report: pass"
