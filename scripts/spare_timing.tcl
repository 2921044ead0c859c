# Spare flop shift timing

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
source $flow/corners.tcl
read_db $::env(SPARE_DB)
set ::clock_tree_built 1
set mode [expr {[info exists ::env(SPARE_MODE)] ? $::env(SPARE_MODE) : "shift"}]
define_mode_scenes $mode $::env(SPARE_SDC)
source $platform_dir/setRC.tcl

# Time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [file dirname $::env(SPARE_DB)] spare_timing.spef]
write_spef $spef
read_spef $spef

# Find the scan inputs and scan outputs that a spare flop drives, through repair's buffers and inverters
proc chain_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        lappend loads [get_ports [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(CK)?(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet]]
                }
            }
        } else {
            lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $loads
}
set endpoints {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${spare_prefix}s\[0-9\]+_flop_" [$inst getName]]} {
        lappend endpoints {*}[chain_loads [[$inst findITerm QN] getNet]]
    }
}
puts "spare_timing: [llength [get_cells -quiet ${spare_prefix}*_flop_*]] spare flops drive [llength $endpoints] scan inputs and outputs"

# Check setup and hold at each endpoint at both corners
set failures 0
foreach scene [list ${mode}_slow ${mode}_fast] {
    foreach delay {max min} {
        set worst Inf
        set worst_name ""
        set unconstrained 0
        foreach endpoint $endpoints {
            set path_end [lindex [find_timing_paths -to $endpoint -path_delay $delay -scene $scene] 0]
            if {$path_end eq ""} {
                incr unconstrained
                if {$unconstrained <= 3} {
                    puts "spare_timing: $scene [get_full_name $endpoint] has no $delay path"
                }
                continue
            }
            set slack [expr {[$path_end slack] * 1e12}]
            if {$slack < $worst} {
                set worst $slack
                set worst_name [get_full_name $endpoint]
            }
        }
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        puts [format "spare_timing: %-10s %-5s worst %8.1f ps at %s, %d unconstrained" $scene $check $worst \
            $worst_name $unconstrained]
        if {$unconstrained || $worst < 0} {
            incr failures
        }
    }
}

if {$failures} {
    puts "spare_timing: FAIL, $failures scene checks unconstrained or negative"
    exit 1
}
puts "spare_timing: pass"
