# Port slacks of one SDC

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count

# Read one corner's views and the routed parasitics
set corner $::env(SLACKS_CORNER)
foreach file [expr {$corner eq "ff" ? $fast_liberty_files : $liberty_files}] {
    read_liberty $file
}
read_db $::env(SLACKS_DB)
source $platform_dir/setRC.tcl
read_spef $::env(SLACKS_SPEF)

# Read the constraints as the layout flow does after the tree
set ::clock_tree_built 1
set ::core_period $::env(SLACKS_PERIOD)
read_sdc $::env(SLACKS_SDC)

# Sort the ports by the clock of their budget. Chain 15 shifts on pclk.
set groups [dict create clk_in {} clk_out {} pclk_in {} pclk_out {}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk rst_n presetn scan_en test_mode}} continue
    set clock [expr {[string match apb_* $name] || $name in {scan_in[15] scan_out[15]} ? "pclk" : "clk"}]
    set side [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    dict lappend groups ${clock}_$side $port
}

# Report the worst setup and hold slack of each group
dict for {group ports} $groups {
    set side [expr {[string match *_in $group] ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side $ports -path_delay $delay] 0]
        lappend slacks [format %+.2f [get_property $path slack]]
    }
    puts "handoff slacks: $group [join $slacks { }]"
}
