source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}
set final_dir [file join $back_dir final]
file mkdir $final_dir
read_db [file join $back_dir 7_4_shift.odb]

# SPLIT NETS
# The router can leave a branch that meets the rest of its net by overlap
# alone, and the extraction then reads the net as open (r20:
# spare_g020_tie_1_net, from the first detailed route on). Such nets are
# found on an extraction like sign-off's and routed again. Each extraction
# runs in a session of its own, since a router that follows an extraction
# in one session stops with DRT-1010.
set flow_dir [file dirname [info script]]
proc split_nets {database} {
  global back_dir flow_dir
  set log [exec -ignorestderr env SPLIT_DB=$database SPLIT_SPEF=[file join $back_dir 8_split.spef] \
    openroad -no_init -exit -threads [sta::thread_count] [file join $flow_dir split_nets.tcl]]
  if {![regexp {spef_opens: \d+ of \d+ nets split} $log]} {
    error "the split-net check gave no result"
  }
  set nets [list]
  foreach line [split $log "\n"] {
    if {[regexp {^open (\S+) } $line -> name]} {
      lappend nets $name
    }
  }
  return $nets
}

set split [split_nets [file join $back_dir 7_4_shift.odb]]
puts "finish: [llength $split] nets split on the extraction: $split"
if {[llength $split] > 0} {
  set block [ord::get_db_block]
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top
  global_route -start_incremental
  foreach name $split {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $back_dir 8_split_drc.rpt] -droute_end_iter 64 -verbose 1
  check_antennas
  if {[ant::antenna_violation_count] > 0} {
    error "[ant::antenna_violation_count] antenna violations after the split nets were routed again"
  }
  write_db [file join $back_dir 8_split.odb]
  set still [split_nets [file join $back_dir 8_split.odb]]
  if {[llength $still] > 0} {
    error "[llength $still] nets still split after routing again: $still"
  }
  puts "finish: split nets routed again, none left"
}

# FILL
# Plain fill cells only, since the kit's decap cells break M1.b beside
# routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# FINAL VIEWS
write_db [file join $final_dir cedch.odb]
write_def [file join $final_dir cedch.def]
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  [file join $final_dir cedch.v]

# PARASITICS
# The own clock-tree and idle-power checks read these wires.
write_signoff_spef [file join $final_dir cedch.spef]

# GDS
# The layer properties list their LEF files relative to the DEF's folder, and
# KLayout drops every signal via, with a warning only, when they do not
# resolve. The technology file is therefore written beside the DEF.
set util_dir [file join $::env(FLOW_HOME) util]
set layout_tech [file join $final_dir cedch.lyt]
set gds_files [list [file join $platform_dir gds sg13g2_stdcell.gds]]
foreach master $sram_masters {
  lappend gds_files [file join $sram_dir gds $master.gds]
}
exec $::env(PYTHON_EXE) [file join $util_dir generate_klayout_tech.py] \
  --template [file join $platform_dir sg13g2.lyt] --output $layout_tech \
  --lef-files {*}$lefs --reference-dir $final_dir \
  --map-files [file join $platform_dir sg13g2.map] >@ stdout 2>@ stderr

# The SRAM views contain empty bit-cell frames, which the merge accepts.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=cedch \
  -rd in_def=[file join $final_dir cedch.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=[file join $final_dir cedch.gds] \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -r [file join $util_dir def2stream.py] >@ stdout 2>@ stderr
puts "finish: [file join $final_dir cedch.gds] [file size [file join $final_dir cedch.gds]] bytes"
