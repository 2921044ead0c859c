# Floorplan

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count

# Read the netlist
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
source [file dirname [info script]]/libraries.tcl
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Floorplan: %d macros, %.1f um2 of macros, %.1f um2 of cells" [llength $macros] $macro_area $cell_area]

# Size the die at 3:2 so that the core, inside its margin, holds the frozen netlist's cells and the macros at the
# starting utilization. Then round the core to whole sites and rows.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_target [expr {($frozen_cell_area + $macro_area) / $target_utilization}]
set margin_sum [expr {2 * $core_margin * (1 + $aspect_ratio)}]
set die_height [expr {($margin_sum + sqrt($margin_sum ** 2 - 4 * $aspect_ratio * (4 * $core_margin ** 2 - $core_target))) \
    / (2 * $aspect_ratio)}]
set sites [expr {round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width)}]
set rows [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um (%.4f:1), utilization %.2f%%" \
    $core_width $core_height $sites $rows $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Find the macros by master and instance name
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "Floorplan: [llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Move a coordinate onto the nearest track of the layer, across its direction
proc on_track {layer value} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set track [expr {round(($value * $dbu - $origin) / double($step))}]
    expr {($origin + $track * $step) / double($dbu)}
}

# Size a pin to the layer's width and the length that its least area needs. The pin is centred on its location, so
# the length is rounded up to two manufacturing grid steps, which keeps both ends on the grid.
proc pin_size {layer} {
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    if {![$tech hasManufacturingGrid]} {
        error "Floorplan: the technology has no manufacturing grid"
    }
    set step [expr {2 * [$tech getManufacturingGrid]}]
    set tech_layer [$tech findLayer $layer]
    set width [expr {[$tech_layer getWidth] / double($dbu)}]
    set length [expr {max(2 * $width, [$tech_layer getArea] / double($dbu * $dbu) / $width)}]
    list $width [expr {ceil($length * $dbu / $step - 1e-6) * $step / double($dbu)}]
}

proc pin_shape {edge width length} {
    expr {$edge eq "south" ? [list $width $length] : [list $length $width]}
}

# Place one macro with its lower left corner at x y. The corner goes down onto the M4 track pitch so that the
# pins stay on tracks and the macro stays inside the core.
proc put_macro {inst x y orientation} {
    set tech [ord::get_db_tech]
    set y [snap_down $y [expr {[[$tech findLayer M4] getPitch] / double([$tech getDbUnitsPerMicron])}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    puts [format "Floorplan: %-50s %-3s at %8.3f %8.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Staging row along the north edge, east-justified. The low macro of each pair is mirrored so that both face the
# pair's pin channel, and neighbouring pairs sit back to back.
lassign [macro_size [find_macro fakeram_256x128 {u_pair0_lo[./]u_macro$}]] stage_width stage_height
set row_width [expr {8 * $stage_width + 4 * $staging_channel}]
set row_left [expr {$core_right - $row_width}]
set row_bottom [expr {$core_top - $stage_height}]
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$row_left + $pair * (2 * $stage_width + $staging_channel)}]
    put_macro [find_macro fakeram_256x128 "u_pair${pair}_lo\[./\]u_macro\$"] $left $row_bottom MY
    put_macro [find_macro fakeram_256x128 "u_pair${pair}_hi\[./\]u_macro\$"] \
        [expr {$left + $stage_width + $staging_channel}] $row_bottom R0
}

# Step tables at the west end of the row, against the back of pair 0, pins toward intake. Macros stacked in a
# column stay two halos apart, so that neither macro's grid cuts the other's straps short of its top pins.
set state_mem [find_macro fakeregfile_64x64 {u_state_mem[./]}]
set succ_mem [find_macro fakeregfile_64x64 {u_succ_mem[./]}]
lassign [macro_size $state_mem] table_width table_height
put_macro $state_mem [expr {$row_left - $table_width}] [expr {$core_top - $table_height}] R0
put_macro $succ_mem [expr {$row_left - $table_width}] [expr {$core_top - 2 * $table_height - 2 * $macro_halo}] R0

# Chunk tables back to back under the middle of the row, pins facing out, settings right below them
set chunk_mem0 [find_macro fakeregfile_128x64 {u_chunk_mem0[./]}]
set chunk_mem1 [find_macro fakeregfile_128x64 {u_chunk_mem1[./]}]
lassign [macro_size $chunk_mem0] chunk_width chunk_height
set middle [expr {$row_left + $row_width / 2}]

# Keep the chunk tables on the M5 track phase whose pin edges route clean. Their supply stripes start 0.048 um
# inside the pin edge, and an M5 track over a pin draws its access wire into the stripe ends.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / double($dbu)}]
set middle [expr {floor(($middle - $chunk_track_phase) / $m5_pitch) * $m5_pitch + $chunk_track_phase}]
set chunk_bottom [expr {$row_bottom - $write_bus_gap - $chunk_height}]
put_macro $chunk_mem0 [expr {$middle - $chunk_width}] $chunk_bottom R0
put_macro $chunk_mem1 $middle $chunk_bottom MY
set settings_mem [find_macro fakeram7_64x28 {u_settings_mem[./]}]
lassign [macro_size $settings_mem] settings_width settings_height
put_macro $settings_mem [expr {$middle - $settings_width / 2}] \
    [expr {$chunk_bottom - $settings_height - 2 * $macro_halo}] R0

# Thin out the cells at the top of each pin channel, where the address, control and upper data pins leave the
# column. The write selects then spread down the channel, and the write buses cross the row lower. Global
# placement alone reads these blockages.
for {set pair 0} {$pair < 4} {incr pair} {
    set left [expr {$row_left + $pair * (2 * $stage_width + $staging_channel) + $stage_width}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] \
        [expr {round(($core_top - $channel_top_depth) * $dbu)}] \
        [expr {round(($left + $staging_channel) * $dbu)}] [expr {round($core_top * $dbu)}]]
    $blockage setMaxDensity $channel_top_density
}

# Fix the macros
foreach inst $macros {
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus FIRM
    }
}

# Cut the rows around the macros and add taps. Every row piece ends in a tap, and the tap distance keeps each cell
# well inside the tap limit.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Group the ports by edge, in order from the southwest corner
set pin_groups {
    south {clk rst_n}
    south {pclk presetn apb_*}
    south {test_mode scan_en scan_in* scan_out*}
    west {cpl_*}
    west {dma_credit_*}
    west {dma_tx_*}
    west {dma_rx_*}
    west {dma_rd_*}
    west {intake_*}
    east {credit_*}
    east {link_req_*}
    east {link_tx_*}
    east {link_rx_*}
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    lappend ports [$bterm getName]
}
set edge_ports [dict create south {} west {} east {}]
foreach {edge patterns} $pin_groups {
    set group {}
    foreach pattern $patterns {
        foreach name [lsort -dictionary $ports] {
            if {[string match $pattern $name] && $name ni $group} {
                lappend group $name
            }
        }
    }
    set ports [lmap name $ports { expr {$name in $group ? [continue] : $name} }]
    dict lappend edge_ports $edge {*}$group
}
if {[llength $ports]} {
    error "Floorplan: no edge for [llength $ports] ports, such as [lindex $ports 0]"
}

# Spread each edge's ports evenly over its free stretch, alternating the two layers. The clock takes the corner
# place on the south edge, and the east ports stay below the staging row.
# Each stretch starts 2 um inside the core corner, so that the first pins of two edges stand about 5 um apart
# (clk at x 4.048 um, the first west pin at y 3.180 um) and their access wires do not meet in the corner.
set corner_room 2.0
set spans [dict create \
    south [list [expr {$core_left + $corner_room}] [expr {$core_right - $corner_room}]] \
    west [list [expr {$core_bottom + $corner_room}] [expr {$core_top - $corner_room}]] \
    east [list [expr {$core_bottom + $corner_room}] [expr {$row_bottom - $macro_halo}]]]
set pin_layers [dict create south $south_pin_layers west $west_east_pin_layers east $west_east_pin_layers]
dict for {edge names} $edge_ports {
    lassign [dict get $spans $edge] low high
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set layer [lindex [dict get $pin_layers $edge] [expr {$index % 2}]]
        set along [on_track $layer [expr {$low + ($index + 0.5) * $step}]]
        lassign [pin_size $layer] width length
        switch $edge {
            south { set location [list $along [expr {$length / 2}]] }
            west { set location [list [expr {$length / 2}] $along] }
            east { set location [list [expr {$die_width - $length / 2}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_shape $edge $width $length]
        incr index
    }
    puts [format "Floorplan: %d ports on the %s edge, %.3f um apart" [llength $names] $edge $step]
}

# Routing layers
set_routing_layers -signal $signal_layers

# Save the floorplan
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def

# Write the pin order for hand-off
set order [open $flow_dir/$design.pins w]
puts $order "# edge index port layer x_um y_um"
dict for {edge names} $edge_ports {
    set index 0
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        puts $order [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        incr index
    }
}
close $order
