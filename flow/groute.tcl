source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] tree.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
read_corner_libraries
read_db [file join $back_dir 6_3_shift.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells

# LAYERS
# Signals stay on Metal2 to Metal5, because Metal5 and TopMetal1 carry the
# grid and nothing above Metal5 is left to signals. Clock nets keep to
# Metal3 and above, as the tree was sized for upper-layer wire.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top

# Metal2 is crowded by pin access, so most of its capacity is held back and
# the wires move up. This halves the detailed routing time on this kit.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file [file join $back_dir 7_1_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corner_slack groute
report_tree_latency groute

# CLOCK WIRES
set clock_nets [list]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
report_wire_length -net $clock_nets -global_route -file [file join $back_dir 7_1_clock_wires.rpt]

# REPAIR AT GLOBAL ROUTE
# Slew, load, setup and hold are repaired on global-route wires, timed with
# sign-off's cut resistance and capacitance scale. The taps are not trimmed
# again here: on r11 a trim pass at this stage moved the window only from
# 0.98 to 0.94 ns, since most of it lies inside the taps, and trims made in
# the database stopped repair_design with EST-0104, while insert_buffer
# crashed in the detailed placer (pointOffMacro).
#
# Load is repaired to three quarters of the SDC's limit: on r12 the routed
# ECO found 413 pins over 250 fF on the extracted wires after repair here at
# a tenth below it, and cleared too few of them, since the resizer's own
# wire estimate read them as within the limit.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 25
repair_timing -setup -repair_tns 100 -setup_margin 0.2
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file [file join $back_dir 7_1_congestion_repair.rpt]
estimate_parasitics -global_routing
report_corner_slack groute
report_tree_latency groute

# SECOND ROUND
# Detailed placement and the incremental route move wires that the repair
# had timed. On the trial of the 2.0 floorplan with the 1.3 RTL (r24a) one
# driver was left with a 1.1 ns slew on a 165 fF wire, and setup read
# -0.006 ns. A second round on the new wires took it to +0.190 ns. It runs
# only below the floor, since on r29 it took +0.056 ns to -0.041 ns at a
# peak-search endpoint whose launch flop hangs on the farthest tap.
set groute_setup_target 0.0             ;# ns
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
if {[get_property $worst slack] < $groute_setup_target} {
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 25
  repair_timing -setup -repair_tns 100 -setup_margin 0.2
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental -congestion_report_file [file join $back_dir 7_1_congestion_repair2.rpt]
  estimate_parasitics -global_routing
  report_corner_slack groute2
}
puts [format "groute: %d slew, %d load and %d fanout violations after repair" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set block [ord::get_db_block]
dict for {name region} [find_taps] {
  report_tree $name [tree_sinks [[[$block findInst $name] findITerm X] getNet]]
}

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_placement -verbose
connect_supplies

# Detailed routing starts only when setup is met at global route, since what
# remains is left to the slew and load stage and a small routed ECO. On 1.x
# the floor was -0.6 ns, which the routed ECO's drive sizing could close. On
# r24c (2.0) detailed routing lost 0.26 ns and the two routed stages gained
# 0.27 ns back. r27 (2.1) stopped at +0.063 ns under a floor of +0.1 ns, on
# a status-word path whose last repair round moved nothing, so the floor is
# now 0 ns and the target above only decides whether the second round runs.
set groute_setup_floor 0.0              ;# ns
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set worst_slack [get_property $worst slack]
puts [format "groute: worst setup %.3f ns before detailed routing" $worst_slack]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 3
if {$worst_slack < $groute_setup_floor} {
  write_db [file join $back_dir 7_1_groute_missed.odb]
  report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 3 > [file join $back_dir 7_1_groute_missed.rpt]
  error [format "groute: setup slack %.3f ns at global route, detailed routing not started" $worst_slack]
}
write_db [file join $back_dir 7_1_groute.odb]
