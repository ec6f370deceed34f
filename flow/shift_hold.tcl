source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# SHIFT-MODE HOLD
# One test clock drives all three clock ports in shift, and the functional
# constraints cut hold between the clocks, so the crossings from iq_clk and
# apb_clk into core_clk and back get their hold repair here, against the
# shift constraints. In functional mode those paths are bounded by a full
# destination period, which leaves room for the added delay.
read_corner_libraries
read_db [file join $back_dir 6_2_cts.odb]
set ::clock_tree_built 1
read_sdc [file join $project_root constraints shift.sdc]
set_corner_rc
set_dont_use $dont_use_cells

estimate_parasitics -placement
report_corner_slack shift
repair_timing -hold -hold_margin 0.1

# LEGALISATION
detailed_placement
check_placement -verbose
connect_supplies
estimate_parasitics -placement
report_corner_slack shift
write_db [file join $back_dir 6_3_shift.odb]
