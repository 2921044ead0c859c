# Clock insertion and skew

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
source $flow/libraries.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Open the spare flops' clock gates, as a fix that uses a spare flop does, so that the spares are measured as
# sinks of the tree with the rest. Their enables are tied low, which leaves them no arrival.
set spare_gates [get_pins -quiet -of_objects [get_cells -quiet ${spare_prefix}*] -filter "lib_pin_name == ENA"]
if {[llength $spare_gates]} {
    set_case_analysis 1 $spare_gates
}
puts "clock_report: [llength $spare_gates] spare clock gates opened"

# Limits in ps, which a caller may tighten
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : $insertion_limit}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $skew_limit}]

# Extract a routed database, and estimate a placed one with the clock wires of the tree stage
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join [file dirname $::env(CLOCK_DB)] clock_report.spef]
    write_spef $spef
    read_spef $spef
    puts "clock_report: parasitics extracted from the routed wires"
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    puts "clock_report: parasitics estimated from the placement"
}

# Late rising arrival of a clock at a pin, empty where the clock does not reach it
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

# Measure each clock over its flops and macro clock pins. Clock gates are no sinks. Both figures use the late
# rising arrival at the SS corner, with the late derate.
set failures 0
foreach clock {clk pclk} {
    set flops {}
    set macros {}
    set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach cell [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp {^[wr]?clk$} [get_property $pin lib_pin_name]] && [lsearch -exact $pins $pin] < 0} {
                lappend pins $pin
            }
        }
    }
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set arrival [rise_arrival $clock $pin]
        if {$arrival eq ""} {
            if {$master ni $macro_masters} {
                puts "clock_report: [get_full_name $pin] has no arrival of $clock"
                incr failures
            }
            continue
        }
        if {$master in $macro_masters} {
            lappend macros [list $arrival [get_full_name $pin]]
        } else {
            lappend flops [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $flops]} {
        puts "clock_report: $clock reaches no flop"
        incr failures
        continue
    }

    set all [lsort -real -index 0 [concat $flops $macros]]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    set insertion $latest
    set skew [expr {$latest - $earliest}]
    set flop_arrivals [lsort -real [lmap entry $flops { lindex $entry 0 }]]
    puts [format "clock_report: %s %d flops from %.1f to %.1f ps, %d macro clock pins" $clock [llength $flops] \
        [lindex $flop_arrivals 0] [lindex $flop_arrivals end] [llength $macros]]
    foreach entry [lsort -real -index 0 $macros] {
        puts [format "clock_report: %s   %.1f ps at %s" $clock {*}$entry]
    }
    puts [format "clock_report: %s insertion %.1f ps at %s (limit %s)" $clock $insertion $latest_pin $insertion_limit]
    puts [format "clock_report: %s skew %.1f ps, earliest %.1f ps at %s (limit %s)" $clock $skew $earliest \
        $earliest_pin $skew_limit]
    if {$insertion > $insertion_limit} {
        puts "clock_report: $clock insertion over the limit"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts "clock_report: $clock skew over the limit"
        incr failures
    }
}

if {$failures} {
    puts "clock_report: FAIL, $failures misses"
    exit 1
}
puts "clock_report: pass"
