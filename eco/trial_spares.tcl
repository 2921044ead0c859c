# Spare cells and cell places for the ECO trial

source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(TRIAL_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

set out [open $::env(TRIAL_PLACES) w]
puts $out "reach\t$spare_reach"
puts $out "prefix\t$spare_prefix"

# List every cell's centre, and each spare's pins with their nets
set spares 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    puts $out "cell\t$name\t$master\t[microns [$box xCenter]]\t[microns [$box yCenter]]"
    if {![string match $spare_prefix* $name]} {
        continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[$iterm isInputSignal]} {
            set direction input
        } elseif {[$iterm isOutputSignal]} {
            set direction output
        } else {
            continue
        }
        puts $out "pin\t$name\t[[$iterm getMTerm] getName]\t$direction\t$net_name"
    }
}

# List the ports' places
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $out "port\t[$bterm getName]\t[microns [$box xCenter]]\t[microns [$box yCenter]]"
}
close $out
puts "Spares: $spares cells with the prefix $spare_prefix in $::env(TRIAL_START)"
