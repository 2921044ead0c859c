# Library views

foreach file $liberty_files {
    read_liberty $file
}
