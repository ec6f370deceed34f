source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
# The constraints are read only once the tree exists, because reading them a
# second time into the tree's own session crashed the timer.
read_corner_libraries
read_db [file join $back_dir 6_1_tree.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells

# TIMING REPAIR
estimate_parasitics -placement
report_corner_slack tree
# Cells may change footprint here, since legalisation follows. With
# footprints held, the reset fanout kept its smallest buffers, whose slews
# reached 1.3 ns once global-route wires replaced the placement estimate.
# The margins leave room for that difference.
repair_design -slew_margin 20 -cap_margin 20

repair_timing -setup -skip_last_gasp -repair_tns 10 -setup_margin 0.1

# SERIES REBUFFERS
# On the first 2.1 layout with the one-register staging (r29) the setup
# repair left three runs of 25, 48 and 55 single-fanout buffers in series on
# peak-search paths, which took them to -1.08 ns at global route and which
# no later repair took out. Removing every run of four or more brought the
# worst setup back from -0.816 to -0.184 ns with hold unchanged. A run is
# followed from its first buffer, whose driver is not such a buffer.
set series [list]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]] &&
      [[[[$driver getInst] findITerm X] getNet] getITermCount] == 2} continue
  set run [list]
  set current $inst
  while {[string match rebuffer* [$current getName]]} {
    set net [[$current findITerm X] getNet]
    if {[$net getITermCount] != 2} break
    lappend run [$current getName]
    set current [[lindex [lsearch -all -inline -not [$net getITerms] [$current findITerm X]] 0] getInst]
  }
  if {[llength $run] >= 4} {
    lappend series {*}$run
  }
}
puts "cts: [llength $series] buffers in series runs of four or more removed"
if {[llength $series] > 0} {
  remove_buffers {*}$series
}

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
