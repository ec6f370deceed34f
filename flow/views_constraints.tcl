source [file join [file dirname [info script]] settings.tcl]
set final_dir [file normalize $::env(VIEWS_FINAL)]
set views_dir [file normalize $::env(VIEWS_BUILD)]
set mode $::env(VIEWS_MODE)

# CONSTRAINTS AFTER THE TREE
# The port delays are written against the register that sits nearest the
# mean clock arrival at the slow corner, so the tree and its parasitics are
# loaded first.
read_libraries
read_db [file join $final_dir cedch.odb]
read_spef [file join $views_dir cedch_slow_1p08V_125C.spef]
set ::clock_tree_built 1
read_sdc [file join $project_root constraints $mode.sdc]

set sdc_path [file join $views_dir cedch_${mode}_tree.sdc]
write_sdc -no_timestamp $sdc_path
puts "views: $mode constraints after the tree [file size $sdc_path] bytes"
