source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set fast_libs [list [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  lappend fast_libs [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db [file join $back_dir 6_2_cts.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      puts "$stage: $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack"
    }
  }
  report_tns -digits 3
}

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

# SLEW AND LOAD AT GLOBAL ROUTE
# Routed wires are longer than the placement estimate, so slew and load are
# repaired again and the new cells routed incrementally. Setup and hold are
# not repaired here: on r07 the worst hold miss at global route came from
# clock wires read 0.2 to 0.3 ns longer than at placement, which extraction
# of the routed clock nets is expected to take back, and cells added for it
# now would stay in the path.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file [file join $back_dir 7_1_congestion_repair.rpt]
estimate_parasitics -global_routing
report_corner_slack groute

# ANTENNAS
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_placement -verbose
connect_supplies

# Detailed routing starts only when setup at global route is within
# groute_setup_floor. Global-route parasitics read the tap trees' clock wires
# longer than placement did (r08: a leaf net of eight sinks at 0.31 pF), so
# setup reads worse here than after extraction, and what remains is repaired
# on the extracted database (eco.tcl).
set groute_setup_floor -1.5             ;# ns
set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
set worst_slack [get_property $worst slack]
puts [format "groute: worst setup %.3f ns before detailed routing" $worst_slack]
if {$worst_slack < $groute_setup_floor} {
  error [format "groute: setup slack %.3f ns at global route, detailed routing not started" $worst_slack]
}
write_db [file join $back_dir 7_1_groute.odb]
