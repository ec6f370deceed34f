source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_stage 2_floorplan

# SCAN FLOPS
# Flops become scan flops before the power grid exists, because scan_replace
# crashes on this kit once the grid is built. Chains are stitched by location
# after global placement.
set_dft_config -max_chains $scan_chain_count -clock_mixing no_mix
report_dft_config
scan_replace

set replaced 0
set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr replaced
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan: $replaced scan flops, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops were not replaced"
}

write_db [file join $build_dir 3_scan.odb]
