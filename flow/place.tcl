source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_stage 4_pdn

# GLOBAL PLACEMENT
# Placement is driven by wirelength only, since timing-driven placement is not
# used with scan flops on this kit. Pins stay where the floorplan put them.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
global_placement -skip_io -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3

write_db [file join $build_dir 5_1_global.odb]
