# Power grid

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
read_db $flow_dir/2_scan_swap.odb

# Join every supply pin, taps included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Find the shortest macro
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set shortest {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {$shortest eq "" || [[$inst getBBox] getDY] < [[$shortest getBBox] getDY]} {
            set shortest $inst
        }
    }
}

# Phase the M8 straps so that one strap of each net lies wholly over the shortest macro. The 6 um settings macro
# otherwise falls between the straps of one net and its grid is cut off.
set box [$shortest getBBox]
set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - [[$block getCoreArea] yMin] / double($dbu)}]
set pair_height [expr {2 * $upper_strap_width + $upper_strap_spacing}]
set m8_offset [expr {fmod($middle - $pair_height / 2, $m8_pitch)}]

# Core grid: rails on M1 and M2, sparse M5 straps, then M8 and M9 straps that carry the current to the M9 pins.
# The M5 and M9 straps alternate VDD and VSS every half pitch, so no cell lies more than a quarter pitch across
# from the nearest strap. They start a quarter pitch inside the core, which holds the cells at its edge to that
# distance too.
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_strap_spacing -pitch $m8_pitch \
    -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Keep each M5 to M8 stack to two rows of cuts. A stack as tall as its 1.6 um M8 strap blocks 24 M6 tracks, and
# under every M8 strap these stacks would leave no M6 track across the staging row for the read buses. The M5
# straps are wide enough to keep the cut count in the other direction.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $top_cut_pitch

# Staging macros: dense M5 straps over their M4 supply pins, joined to M8 like the core
define_pdn_grid -name staging -macro -cells $staging_master -orient {R0 MY} -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid staging -layer M5 -width $strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $stack_cut_rows

# Table macros: their own M5 straps too, because an 8.36 um register file can fall between two core straps. Their
# stacks are held to a few rows of cuts, because a full stack leaves an M6 landing 1.5 um tall, over the kit's
# 640 nm limit on the width of M6 across its direction (DRC rule M6.W.2, seen over the step tables).
set table_masters [lsearch -all -inline -not -exact $macro_masters $staging_master]
define_pdn_grid -name tables -macro -cells $table_masters -orient {R0 MY} -voltage_domains Core \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid tables -layer M5 -width $strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M8} -cut_pitch $stack_cut_pitch -max_rows $table_cut_rows

pdngen

# Check both supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
