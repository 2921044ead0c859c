# Timing scenes

# Read both corners' views. A scene of the main mode is made for each, and the shift mode's scenes are added on
# request, because the tree and its repairs are judged in functional mode first.
foreach file [concat $liberty_files $fast_liberty_files] {
    if {![info exists read_views($file)]} {
        read_liberty $file
        set read_views($file) 1
    }
}

proc define_mode_scenes {mode sdc} {
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $::liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $::fast_liberty_files
}
