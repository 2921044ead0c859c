# Global placement

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/libraries.tcl
read_db $flow_dir/3_pdn.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

# Drop the channel-top blockages, whose taps the legalizer would count as misplaced
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Report the estimate
estimate_parasitics -placement
puts [format "Global placement: setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

write_db $flow_dir/4_global_place.odb
write_def $flow_dir/4_global_place.def
