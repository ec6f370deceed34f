source [file join [file dirname [info script]] settings.tcl]
read_db [file join $build_dir 5_3_place.odb]
write_def [file join $build_dir 5_3_place.def]
