# Remove output ports from a netlist copy

lassign $argv source target top
set ports [lrange $argv 3 end]
puts "remove_ports: $source -> $target, taking off $ports"

set channel [open $source]
set text [read $channel]
close $channel

# Find the top module's header and body
if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text header]} {
    puts stderr "remove_ports: module $top not found in $source"
    exit 1
}
set body_start [lindex $header 1]
set body_end [string first "endmodule" $text $body_start]
set module [string range $text $body_start [expr {$body_end - 1}]]

foreach port $ports {
    # Drop the port from the header list
    set list_end [string first ";" $module]
    set port_list [string range $module 0 $list_end]
    set found [regsub -all "\\m$port\\M\\s*,\\s*" $port_list "" port_list]
    if {!$found} {
        set found [regsub -all ",\\s*\\m$port\\M" $port_list "" port_list]
    }
    if {!$found} {
        puts stderr "remove_ports: $port is not in the port list of $top"
        exit 1
    }
    set module "$port_list[string range $module [expr {$list_end + 1}] end]"

    # Keep its drivers on a plain wire
    if {![regsub "\\moutput(\\s+(\\\[\[^\]\]*\\\])?\\s*\\m$port\\M\\s*;)" $module "wire\\1" module]} {
        puts stderr "remove_ports: no output declaration of $port in $top"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {$body_start - 1}]]$module[string range $text $body_end end]"
close $channel
puts "remove_ports: wrote $target"
