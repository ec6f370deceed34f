source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_stage 5_2_spare
set_dont_use $dont_use_cells

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that the block's
# port timing does not hang on the logic behind it.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# ELECTRICAL REPAIR
# Buffers go onto scan_en, the chain outputs and long nets before the cells
# are legalised.
estimate_parasitics -placement
repair_design -match_cell_footprint
report_design_area

# TIMING REPAIR
# The worst paths are sized and rebuffered before the tree, so placed timing
# stays within the budget that routing needs. A first pass on the worst tenth
# of the endpoints fixes the shared fanout trees, and a second pass on the
# legal placement takes the rest.
repair_timing -setup -skip_last_gasp -repair_tns 10 -match_cell_footprint
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin 0.05 -match_cell_footprint
report_design_area

# DRIVE SIZING
# A last pass may change footprints, since legalisation follows. On r24 the
# passes above left the pool head's fanout tree on buf_1 cells at 1.1 ns each
# (-0.284 ns to guard_passed), and this pass, run by hand on that database,
# resized eight cells and gave +0.012 ns once legal.
repair_timing -setup -repair_tns 100 -max_passes 10 -setup_margin 0.05
report_design_area

# LEGALISATION
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db [file join $build_dir 5_3_place.odb]

# TIMING
estimate_parasitics -placement
set report [file join $build_dir 5_3_place_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_checks -path_delay max -from [get_cells *u_bank.u_macro] -format full_clock_expanded -digits 3 >> $report
foreach gate [get_cells *u_gate_*] {
  report_checks -path_delay max -to [get_pins [get_full_name $gate]/GATE] -digits 3 >> $report
}
report_worst_slack -max -digits 3
report_tns -digits 3
