# PATHS
set project_root [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir [file join $project_root build flow]
}
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set func_sdc [file join $project_root constraints func.sdc]
set thread_count 8

# LIBRARIES
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sample_master RM_IHPSG13_2P_256x32_c2_bm_bist
set context_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_masters [list $bank_master $sample_master $context_master]
set slow_libs [list [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib]]
foreach master $sram_masters {
  lappend slow_libs [file join $sram_dir lib ${master}_slow_1p08V_125C.lib]
}
set lefs [list [file join $platform_dir lef sg13g2_tech.lef] [file join $platform_dir lef sg13g2_stdcell.lef]]
foreach master $sram_masters {
  lappend lefs [file join $sram_dir lef $master.lef]
}

# FLOORPLAN
# The core is fixed from the first synthesis of the full RTL: 1.38 mm2 of
# cells, 0.21 mm2 more for scan flops, 15% for the tree and repair and
# 1.39 mm2 of SRAM, at 53% and 1.4:1. The die adds a margin for the pins only.
# Coordinates below are from the core's origin.
set core_width 2921.28                 ;# 6,086 sites
set core_height 2086.56                ;# 552 rows
set core_margin_x 10.08                ;# 21 sites
set core_margin_y 11.34                ;# three rows
set utilization_target 53.0           ;# percent, placed cells and macros over the core
set utilization_tolerance 3.0
set tree_repair_margin 0.15            ;# cell area added by the clock tree and repair
set site_name CoreSite

set south_strip 150.0                 ;# root, gates, timer, reader and sequencer
set channel_height 300.0              ;# four lanes along the bank pin edges
set spine_width 40.0
set macro_halo 5.0
set context_ram_bottom 525.0
set clock_reach 3380.0                ;# um, Manhattan, from the core_clk port (plan, Distance from the clock pin)
set corner_step 40.0                  ;# staircase of the top-corner keep-outs

# PINS
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set sample_pin_span {150 560}
set link_pin_span {50 500}
set apb_pin_half_width 420.0
set clock_pin_pitch 20.0
set scan_pin_span {760 1160}

# ROUTING
set signal_layer_bottom Metal2
set signal_layer_top Metal5
set routing_adjustment 0.3

# POWER GRID
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# SCAN
set scan_chain_count 8
set scan_chain_clocks {iq_clk apb_clk core_clk core_clk core_clk core_clk core_clk core_clk}
set scan_strip_height 30.0            ;# um, one east or west sweep of a chain

# PLACEMENT
set place_density 0.55
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set channel_density_limit 65.0        ;# percent, above which window slices move to the channel mouths

# COMMON STEPS
proc read_libraries {} {
  global slow_libs
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

proc read_stage {name} {
  global build_dir platform_dir func_sdc
  read_libraries
  read_db [file join $build_dir $name.odb]
  read_sdc $func_sdc
  source [file join $platform_dir setRC.tcl]

  # Placement reads the slow corner alone, with sign-off's 12% more wire
  # capacitance there.
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.12}]
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * 1.12}]
}
