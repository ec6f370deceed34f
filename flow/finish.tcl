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
