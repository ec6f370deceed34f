source [file join [file dirname [info script]] .. flow settings.tcl]

proc fail {reason} {
  puts "FAIL power $reason"
  exit 1
}

# TYPICAL LIBRARIES
read_liberty [file join $platform_dir lib sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
  read_liberty [file join $sram_dir lib ${master}_typ_1p20V_25C.lib]
}

# DESIGN
set design $::env(POWER_DESIGN)
if {[string match *.odb $design]} {
  read_db $design
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_verilog $design
  link_design cedch
}
set ::clock_tree_built [expr {$::env(POWER_SPEF) ne ""}]
read_sdc $func_sdc
if {$::clock_tree_built} {
  read_spef $::env(POWER_SPEF)
}

# ACTIVITY
# Verilator counts toggles from the start of the dump but gives the duration
# from time zero, so the shell script rewrites the duration to the window.
set annotation_minimum 0.9
read_saif -scope power_window/bench/dut $::env(POWER_SAIF)
with_output_to_variable annotation {
  report_activity_annotation
}
puts $annotation
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "the activity annotation report could not be read"
}
set coverage [expr {double($annotated) / ($annotated + $unannotated)}]
if {$coverage < $annotation_minimum} {
  fail [format "only %.1f%% of pins have activity from the run" [expr {100 * $coverage}]]
}

# STANDARD-CELL POWER
set scene [sta::cmd_scene]
set cells 0.0
set macros 0.0
set cell_count 0
foreach inst [get_cells *] {
  set power [lindex [sta::instance_power $inst $scene] 3]
  if {[string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    set macros [expr {$macros + $power}]
  } else {
    set cells [expr {$cells + $power}]
    incr cell_count
  }
}
report_power
puts [format "power: %s standard cells %.6e W over %d instances, SRAM macros %.6e W" \
  $::env(POWER_RUN) $cells $cell_count $macros]
