# Global placement

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/3_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Collect the allocator loop's cells. Synthesis flattened the design and named only the registers by module, so a
# logic cell goes with the loop when every register that it feeds belongs to one of the loop's modules.
proc stops_walk {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}
set feeds [dict create]
foreach inst [$block getInsts] {
    if {![stops_walk $inst] || [[$inst getMaster] isBlock]} {
        continue
    }
    set owner [expr {[lindex [split [$inst getName] .] 0] in $region_modules ? "loop" : "other"}]
    set queue {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ni {SI SE CLK} && [$term getNet] ne "NULL"} {
            lappend queue [$term getNet]
        }
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        dict set seen $net 1
        foreach term [$net getITerms] {
            set driver [$term getInst]
            if {![$term isOutputSignal] || [stops_walk $driver]} {
                continue
            }
            dict set feeds $driver $owner 1
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}

# Sum the members' area
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
        continue
    }
    if {[stops_walk $inst]} {
        set member [expr {[lindex [split [$inst getName] .] 0] in $region_modules}]
    } else {
        set member [expr {[dict exists $feeds $inst] && [dict keys [dict get $feeds $inst]] eq "loop"}]
    }
    if {$member} {
        lappend members $inst
        set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}

# Size the region from the members' area and centre it in the logic area below the read corridor, full height.
# The corridor stays free for the read selects and the send ports. The macros and halos inside the region hold no
# cells, so the region widens by their area.
set core [$block getCoreArea]
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $staging_master} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
}
set region_bottom [expr {[$core yMin] / double($dbu)}]
set region_top [expr {$row_bottom / double($dbu) - $write_bus_gap - $macro_halo}]
set region_height [expr {$region_top - $region_bottom}]
set middle [expr {[$core xCenter] / double($dbu)}]
set needed [expr {$member_area / $region_utilization}]
set region_width [expr {$needed / $region_height}]
for {set pass 0} {$pass < 5} {incr pass} {
    set left [expr {$middle - $region_width / 2}]
    set right [expr {$middle + $region_width / 2}]
    set taken 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {min($right, [$box xMax] / double($dbu) + $macro_halo)
                      - max($left, [$box xMin] / double($dbu) - $macro_halo)}]
        set dy [expr {min($region_top, [$box yMax] / double($dbu) + $macro_halo)
                      - max($region_bottom, [$box yMin] / double($dbu) - $macro_halo)}]
        if {$dx > 0 && $dy > 0} {
            set taken [expr {$taken + $dx * $dy}]
        }
    }
    set region_width [expr {($needed + $taken) / $region_height}]
}

# Hold the members inside the region during global placement
set region [odb::dbRegion_create $block allocator_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($region_top * $dbu)}]
foreach inst $members {
    $region addInst $inst
}
puts [format "Global placement: region of %s, %d cells, %.1f um2, at %.1f %.1f to %.1f %.1f, %.1f um2 of macros" \
    [join $region_modules {, }] [llength $members] $member_area $left $region_bottom $right $region_top $taken]

global_placement -timing_driven -density $place_density

# Drop the region, so that repair, the clock tree and the legalizer place new cells wherever their nets need them
odb::dbRegion_destroy $region

# Drop the channel-top blockages, whose taps the legalizer would count as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Report the estimate
estimate_parasitics -placement
puts [format "Global placement: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

write_db $flow_dir/4_global_place.odb
write_def $flow_dir/4_global_place.def
