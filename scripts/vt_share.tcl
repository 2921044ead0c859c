# SLVT share

set flow [file normalize [file dirname [info script]]/../flow]
source $flow/settings.tcl
read_db $::env(VT_DB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : $slvt_limit}]

# Count standard cells by flavour. Macros, fill, decap and taps are no logic and are left out of both counts.
set counts [dict create R 0 L 0 SL 0]
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr skipped
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        puts "vt_share: $name has no known flavour"
        exit 1
    }
    dict incr counts $flavour
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double([dict get $counts SL]) / $total}]
puts [format "vt_share: %d standard cells, %d fill, decap and tap cells left out" $total $skipped]
dict for {flavour count} $counts {
    puts [format "vt_share: %-4s %6d  %5.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
if {$share > $limit} {
    puts [format "vt_share: FAIL, SLVT share %.2f%% over the limit of %.2f%%" [expr {100 * $share}] [expr {100 * $limit}]]
    exit 1
}
puts [format "vt_share: pass, SLVT share %.2f%% within %.2f%%" [expr {100 * $share}] [expr {100 * $limit}]]
