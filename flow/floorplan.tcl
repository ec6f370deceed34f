source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# NETLIST
foreach lef $lefs {
  read_lef $lef
}
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design cedch
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# CORE AND DIE
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# Macro corners snap to the site and row grid, so rows cut around them stay whole.
proc snap_x {x} {
  global core_x site_width
  return [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
}
proc snap_y {y} {
  global core_y row_height
  return [expr {$core_y + round(($y - $core_y) / $row_height) * $row_height}]
}

proc snap_up {y} {
  global core_y row_height
  return [expr {$core_y + ceil(($y - $core_y) / $row_height - 1e-6) * $row_height}]
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu [snap_x $x]] [to_dbu [snap_y $y]]
  $inst setPlacementStatus FIRM
}

# TRACKS
# Tracks follow the cells' own 0.48 um and 0.42 um grid on every signal layer,
# because the platform's tracks miss the cell pins and slow the router.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $signal_layer_bottom-$signal_layer_top
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $routing_adjustment

# BANKS
# Lanes 7 to 4 fill the lower channel and 3 to 0 the upper one, so the window
# chain, which enters at lane 7 from the south strip, hops across the spine or
# a channel at every step and changes channel once.
set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
set spine_centre [expr {$core_x + $core_width / 2.0}]
set west_x [expr {$spine_centre - $spine_width / 2.0 - $bank_width}]
set east_x [expr {$spine_centre + $spine_width / 2.0}]
set row_y [list [snap_up [expr {$core_y + $south_strip}]]]
lappend row_y [snap_up [expr {[lindex $row_y 0] + $bank_height + $channel_height}]]
lappend row_y [snap_up [expr {[lindex $row_y 1] + $bank_height}]]
lappend row_y [snap_up [expr {[lindex $row_y 2] + $bank_height + $channel_height}]]
set row_orient {MX R0 MX R0}
set lane_slots {
  0 {west 2} 1 {west 3} 2 {east 3} 3 {east 2}
  4 {east 0} 5 {east 1} 6 {west 1} 7 {west 0}
}

set banks [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 instances of $bank_master, found [llength $banks]"
}
foreach inst $banks {
  if {![regexp {u_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    error "bank [$inst getName] has no lane index"
  }
  lassign [dict get $lane_slots $lane] column row
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  place_macro_at $inst $x [lindex $row_y $row] [lindex $row_orient $row]
}

# SAMPLE AND CONTEXT RAMS
set sample_rams [list]
set context_rams [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sample_master} {
    lappend sample_rams $inst
  } elseif {$master eq $context_master} {
    lappend context_rams $inst
  }
}
if {[llength $sample_rams] != 1 || [llength $context_rams] != 1} {
  error "expected one sample RAM and one context RAM"
}

# R90 puts the sample RAM's pin edge on its east side, facing the reader.
place_macro_at [lindex $sample_rams 0] $core_x $core_y R90

# R270 turns the context RAM's pins west, towards the manager, and keeps its
# clock pin within reach of the core_clk port.
set context [[lindex $context_rams 0] getMaster]
set context_width [expr {double([$context getHeight]) / $dbu}]
set context_x [expr {$core_right - $context_width}]
set context_x [expr {$core_x + floor(($context_x - $core_x) / $site_width) * $site_width}]
place_macro_at [lindex $context_rams 0] $context_x [expr {$core_y + $context_ram_bottom}] R270

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# SPINE
# The spine between the bank columns is kept free of logic from the south
# strip to the top bank row, leaving it to the lanes' clock trunk and the
# sample chain.
set spine_bottom [lindex $row_y 0]
set spine_top [expr {[lindex $row_y 3] + $bank_height}]
set spine [odb::dbBlockage_create $block \
  [to_dbu [expr {$spine_centre - $spine_width / 2.0}]] [to_dbu $spine_bottom] \
  [to_dbu [expr {$spine_centre + $spine_width / 2.0}]] [to_dbu $spine_top]]

# TOP CORNERS
# Cells beyond clock_reach of the core_clk port are blocked in steps, so no
# core_clk flop lands in the top corners.
set clock_pin_x $spine_centre
set clock_pin_y 0.0
for {set y [expr {$core_y}]} {$y < $core_top} {set y [expr {$y + $corner_step}]} {
  set step_top [expr {min($y + $corner_step, $core_top)}]
  set reach [expr {$clock_reach - ($step_top - $clock_pin_y)}]
  set west_edge [expr {$clock_pin_x - $reach}]
  set east_edge [expr {$clock_pin_x + $reach}]
  if {$west_edge > $core_x} {
    odb::dbBlockage_create $block [to_dbu $core_x] [to_dbu $y] [to_dbu $west_edge] [to_dbu $step_top]
  }
  if {$east_edge < $core_right} {
    odb::dbBlockage_create $block [to_dbu $east_edge] [to_dbu $y] [to_dbu $core_right] [to_dbu $step_top]
  }
}

# PINS
proc ports_matching {patterns} {
  set names [list]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}

proc place_clock_pin {name x} {
  global pin_layer_vertical die_height
  set y [expr {$name eq "apb_clk" || $name eq "apb_rst_n" ? $die_height : 0}]
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
    -pin_size {0.3 1.0} -force_to_die_boundary
}

set centre [expr {$die_width / 2.0}]
place_clock_pin core_clk [snap_x $centre]
place_clock_pin core_rst_n [snap_x [expr {$centre + $clock_pin_pitch}]]
set sample_centre [expr {$core_x + ([lindex $sample_pin_span 0] + [lindex $sample_pin_span 1]) / 2.0}]
place_clock_pin iq_clk [snap_x $sample_centre]
place_clock_pin iq_rst_n [snap_x [expr {$sample_centre + $clock_pin_pitch}]]
place_clock_pin apb_clk [snap_x $centre]
place_clock_pin apb_rst_n [snap_x [expr {$centre + $clock_pin_pitch}]]

proc span {edge low high} {
  global core_x core_y
  set offset [expr {$edge eq "bottom" || $edge eq "top" ? $core_x : $core_y}]
  return "$edge:[expr {$offset + $low}]-[expr {$offset + $high}]"
}

set_io_pin_constraint -region [span bottom {*}$sample_pin_span] -group -order \
  -pin_names [ports_matching {smp_valid smp_data[*]}]
set_io_pin_constraint -region [span right {*}$link_pin_span] -group -order \
  -pin_names [ports_matching {ai_* grant_* path_* maci_*}]
set apb_low [expr {$core_width / 2.0 - $apb_pin_half_width}]
set apb_high [expr {$core_width / 2.0 + $apb_pin_half_width}]
set_io_pin_constraint -region [span top $apb_low $apb_high] -group -order \
  -pin_names [ports_matching {apb_p* apb_irq}]
set_io_pin_constraint -region [span left {*}$scan_pin_span] -group -order \
  -pin_names [ports_matching {scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so each load gets its own.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  repair_tie_fanout -separation 2 [get_lib_pins */$cell/$port]
}

write_db [file join $build_dir 2_floorplan.odb]

# REPORT
# The core needs the cells with scan flops, a margin for the tree and repair,
# and the macros, at the target utilization and 1.4:1.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $scan_master ne "NULL"} {
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
set needed [expr {(($cell_area + $scan_area) * (1.0 + $tree_repair_margin) + $macro_area) / ($utilization_target / 100.0)}]
puts [format "floorplan: %d cells, %.0f um2, %.0f um2 more with scan flops, macros %.0f um2" \
  $cell_count $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.1f x %.1f um, utilization %.1f%% now, sized core %.0f x %.0f um" \
  $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {sqrt($needed * 1.4)}] [expr {sqrt($needed / 1.4)}]]
