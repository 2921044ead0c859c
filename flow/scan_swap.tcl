# Scan flop swap

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
read_db $flow_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Swap every plain flop outside the synchronizers for the scan flop of the same drive and threshold. Both have
# only QN, and SDFH with SE low captures D exactly as DFFHQN does, so the function is unchanged.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp $plain_flop_pattern $master_name -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[regexp $synchronizer_pattern $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "Scan swap: no scan flop for $master_name"
    }

    # Note the connections, then replace the instance under its own name
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $term] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}
puts "Scan swap: $swapped flops swapped, $kept synchronizer flops kept"

# Tie the test enable of every clock gate to scan_en too
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set enable [$inst findITerm SE]
        if {[$enable getNet] ne $scan_en} {
            $enable disconnect
            $enable connect $scan_en
        }
        incr gates
    }
}
puts "Scan swap: $gates clock gates on scan_en"

write_db $flow_dir/2_scan_swap.odb
write_def $flow_dir/2_scan_swap.def
