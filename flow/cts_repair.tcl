source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
# The constraints are read only once the tree exists, because reading them a
# second time into the tree's own session crashed the timer.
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
read_db [file join $back_dir 6_1_tree.odb]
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

# TIMING REPAIR
estimate_parasitics -placement
report_corner_slack tree
# Cells may change footprint here, since legalisation follows. With
# footprints held, the reset fanout kept its smallest buffers, whose slews
# reached 1.3 ns once global-route wires replaced the placement estimate.
# The margins leave room for that difference.
repair_design -slew_margin 20 -cap_margin 20

# SLOW DRIVERS
source [file join [file dirname [info script]] upsize.tcl]
foreach round {1 2} {
  set resized [upsize_slow_drivers $max_signal_slew]
  estimate_parasitics -placement
  puts "cts: round $round, $resized slow drivers upsized"
}
repair_timing -setup -skip_last_gasp -repair_tns 10

# A hold margin of 0.1 ns is kept because slack read here shrank to nothing
# at sign-off with a margin of 0.03 ns. Both corners are loaded, so the bank
# inputs are padded for the slow corner, where they need the most.
repair_timing -hold -hold_margin 0.1

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
estimate_parasitics -placement

report_corner_slack cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db [file join $back_dir 6_2_cts.odb]
