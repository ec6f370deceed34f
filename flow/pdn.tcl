source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_stage 3_scan

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 reach TopMetal1 through stacked vias, since Metal5 runs
# parallel to them. Metal5 straps over the cells stalled pdngen together with
# those stacks, so Metal5 carries supply only over the banks. The TopMetal1
# straps are the block's supply pins and TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# BANK GRID
# The bank supply pins run upright on Metal4 (VDD!, VDDARRAY! and VSS!).
# Metal5 straps across each bank pick them all up and meet TopMetal1 above.
define_pdn_grid -name bank_grid -macro -cells $bank_master -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bank_grid -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

# ROTATED SRAM GRID
# Turned a quarter, the sample and context RAMs have their Metal4 supply pins
# lying parallel to Metal5, so the core's TopMetal1 straps cross them instead,
# with stacked vias through Metal5.
define_pdn_grid -name rotated_grid -macro -cells [list $sample_master $context_master] \
  -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid rotated_grid -layers {Metal4 TopMetal1}

pdngen
write_db [file join $build_dir 4_pdn.odb]
