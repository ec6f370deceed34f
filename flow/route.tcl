source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
read_corner_libraries
read_db [file join $back_dir 7_1_groute.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells

# LAYERS
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top

# DETAILED ROUTE
detailed_route -output_drc [file join $back_dir 7_2_route_drc.rpt] \
  -droute_end_iter 64 -verbose 1

# Each round of diode repair reroutes only the nets it touched. On r09 a
# single round left smp_word[11], a long Metal4 run, at a ratio of 359, so
# up to three rounds are run.
check_antennas
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc [file join $back_dir 7_2_route_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  check_antennas
}
connect_supplies
write_db [file join $back_dir 7_2_route.odb]

# ROUTED TIMING
# Timing is read as sign-off reads it, and the correlation table of the run
# record comes from these reports.
read_signoff_parasitics [file join $back_dir 7_2_route.spef]
report_corner_slack route
write_endpoint_slacks [file join $back_dir 7_2_route_endpoints.tsv]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end \
  > [file join $back_dir 7_2_route_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end \
  > [file join $back_dir 7_2_route_hold.rpt]
report_design_area
