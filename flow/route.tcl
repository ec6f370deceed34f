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
read_db [file join $back_dir 7_1_groute.odb]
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
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top

# DETAILED ROUTE
detailed_route -output_drc [file join $back_dir 7_2_route_drc.rpt] \
  -droute_end_iter 64 -verbose 1

# Each round of diode repair reroutes only the nets it touched.
check_antennas
if {[ant::antenna_violation_count] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc [file join $back_dir 7_2_route_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  check_antennas
}
connect_supplies
write_db [file join $back_dir 7_2_route.odb]

# ROUTED TIMING
# The database is written first, because extraction drops the router's
# patches.
# Extraction is read back through a SPEF for each corner, since the
# extractor's own annotation left clock wires at zero in r08 and read setup
# 1.7 ns better than the SPEF.
extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
write_spef [file join $back_dir 7_2_route.spef]
read_spef -corner slow [file join $back_dir 7_2_route.spef]
read_spef -corner fast [file join $back_dir 7_2_route.spef]
report_corner_slack route
report_design_area
