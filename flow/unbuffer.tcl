source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach lef $lefs {
  read_lef $lef
}
read_libraries
read_verilog $::env(ORFS_NETLIST)
link_design cedch

# BUFFERS
# The mapper buffers every fanout for delay, which doubles the cell count.
# The netlist keeps the logic only, and repair after global placement
# buffers what the layout needs.
remove_buffers

set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [expr {[[$inst getMaster] isBlock] ? "macros" : "cells"}]
}
puts "synth: [dict get $counts cells] cells and [dict get $counts macros] macros without buffers"
write_verilog $::env(FLOW_NETLIST)
