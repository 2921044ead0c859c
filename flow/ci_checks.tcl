# Layout checks for CI

source [file dirname [info script]]/settings.tcl
set_thread_count $thread_count
source [file dirname [info script]]/libraries.tcl
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc report_check {name count detail} {
    global failures
    if {$count} {
        incr failures
        puts "Layout check: $name FAIL ($detail)"
    } else {
        puts "Layout check: $name pass ($detail)"
    }
}

# Read the constraints and count what they warn of, such as an object that matches nothing
set sdc_text ""
if {[catch {with_output_to_variable sdc_text { read_sdc $::env(SDC) }} message]} {
    append sdc_text "ERROR $message"
}
set sdc_warnings [regexp -all -line {WARNING|ERROR} $sdc_text]
if {$sdc_warnings} {
    puts $sdc_text
}
report_check "constraints read cleanly" $sdc_warnings "$sdc_warnings warnings from $::env(SDC)"

# Open the spare flops' clock gates, as a fix that uses a spare flop does. Their enables are tied low, so the
# spare flops would have no clock and the scan inputs behind them no clocked start.
set spare_gates [get_pins -quiet -of_objects [get_cells -quiet ${spare_prefix}*] -filter "lib_pin_name == ENA"]
if {[llength $spare_gates]} {
    set_case_analysis 1 $spare_gates
}
puts "Layout check: [llength $spare_gates] spare clock gates opened"

# Look for unconstrained endpoints and other gaps in the constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement
foreach gap {-unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks} {
    with_output_to_variable text { check_setup -verbose $gap }
    set found 0
    foreach {match count} [regexp -all -inline {There (?:are|is) ([0-9]+)} $text] {
        incr found $count
    }
    if {[regexp {\S} $text]} {
        puts $text
        set found [expr {max($found, 1)}]
    }
    report_check "check_setup $gap" $found "$found found"
}

# Inputs without a delay are reported, not failed: the asynchronous resets have only set_max_delay
with_output_to_variable text { check_setup -verbose -no_input_delay }
puts "Layout check: inputs without set_input_delay: [string trim [regsub -all {\s+} $text { }]]"

# Macros: placed and fixed, inside the core, on the manufacturing grid, in R0 or MY, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal 0
set notes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend notes "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend notes "$name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend notes "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend notes "$name is turned [$inst getOrient]"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getId] > [$inst getId]} {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend notes "$name overlaps [$other getName]"
            }
        }
    }
}
foreach note $notes {
    puts "Layout check:   $note"
}
report_check "macros legal" [llength $notes] "[llength $macros] macros"

# Supplies: every supply pin on its net, and each net's grid in one piece
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD")} {
            incr open
        } elseif {$type eq "GROUND" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VSS")} {
            incr open
        }
    }
}
report_check "supply pins connected" $open "$open supply pins off VDD and VSS"
# Check the grid alone, because cells after global placement are not yet on their rows. Their supply pins are
# counted above.
foreach net {VDD VSS} {
    set broken [catch {check_power_grid -net $net -floorplanning} message]
    report_check "grid of $net connected" $broken [expr {$broken ? $message : "one piece"}]
}

if {$failures} {
    puts "Layout check: $failures checks failed"
    exit 1
}
puts "Layout check: all checks passed"
