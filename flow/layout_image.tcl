# Layout picture

source [file dirname [info script]]/settings.tcl

read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Draw the cells, macros and pins without the power grid, rows and tracks. The controls work only inside the
# window, which opens for these commands and closes after them.
set image [file normalize $::env(IMAGE_FILE)]
gui::show [string map [list IMAGE $image WIDTH $::env(IMAGE_WIDTH)] {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    save_image -width WIDTH IMAGE
}] false
