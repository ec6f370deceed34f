source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(CHECK_DB)]} {
  set db_path $::env(CHECK_DB)
} else {
  set db_path [file join $build_dir 5_3_place.odb]
}
if {![file exists $db_path]} {
  puts "FAIL database $db_path is missing"
  exit 1
}
read_libraries
read_db $db_path
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# OUTLINE AND UTILIZATION
lassign [box_of [$block getCoreArea]] core_x core_y core_right core_top
set width [expr {$core_right - $core_x}]
set height [expr {$core_top - $core_y}]
report [expr {abs($width - $core_width) < 1.0 && abs($height - $core_height) < 4.0}] \
  [format "core %.1f x %.1f um, frozen outline %.1f x %.1f um" $width $height $core_width $core_height]
report [expr {abs($width / $height - 1.4) < 0.02}] [format "aspect ratio %.3f, target 1.4" [expr {$width / $height}]]

set cell_area 0.0
set macro_area 0.0
set macros [list]
set cells [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
report [expr {$utilization <= $utilization_target + $utilization_tolerance && $utilization >= $utilization_target - 3 * $utilization_tolerance}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%%" $utilization $cell_area $macro_area $utilization_target]

# OPEN AREA
# The core less its placement blockages (spine and corner keep-outs),
# which do not overlap.
set blocked_area 0.0
foreach blockage [$block getBlockages] {
  lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
  set blocked_area [expr {$blocked_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set open_area [expr {$width * $height - $blocked_area}]
puts [format "INFO open area %.3f mm2 of %.3f mm2, blockages %.3f mm2, utilization %.1f%% over the open area" \
  [expr {$open_area / 1e6}] [expr {$width * $height / 1e6}] [expr {$blocked_area / 1e6}] \
  [expr {100.0 * ($cell_area + $macro_area) / $open_area}]]

# MACROS
set banks [list]
set others [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $bank_master} {
    lappend banks $inst
  } else {
    dict lappend others $master $inst
  }
}
report [expr {[llength $banks] == 8}] "[llength $banks] banks of $bank_master"

# Rows of banks from the bottom: pins up, down, up, down, so rows 0 and 1
# face the lower channel and rows 2 and 3 the upper one.
set bank_rows [dict create]
foreach inst $banks {
  lassign [box_of $inst] x0 y0 x1 y1
  dict lappend bank_rows [expr {round($y0)}] $inst
}
set row_keys [lsort -integer [dict keys $bank_rows]]
report [expr {[llength $row_keys] == 4}] "banks stand in [llength $row_keys] rows"
set row_orient {MX R0 MX R0}
set row_bottoms [list]
set row_tops [list]
foreach key $row_keys expected $row_orient {
  set row [dict get $bank_rows $key]
  set orients [lsort -unique [lmap inst $row {$inst getOrient}]]
  report [expr {[llength $row] == 2 && $orients eq [list $expected]}] \
    "bank row at y $key: [llength $row] banks, orientation $orients, expected $expected"
  set boxes [lsort -real -index 0 [lmap inst $row {box_of $inst}]]
  if {[llength $boxes] == 2} {
    set gap [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    set spine_middle [expr {([lindex $boxes 1 0] + [lindex $boxes 0 2]) / 2.0}]
    report [expr {abs($gap - $spine_width) < 1.0 && abs($spine_middle - ($core_x + $core_right) / 2.0) < 1.0}] \
      [format "spine %.1f um wide at x %.1f in bank row %s" $gap $spine_middle $key]
  }
  lappend row_bottoms [lindex $boxes 0 1]
  lappend row_tops [lindex $boxes 0 3]
}
if {[llength $row_keys] == 4} {
  set lower_channel [expr {[lindex $row_bottoms 1] - [lindex $row_tops 0]}]
  set backs [expr {[lindex $row_bottoms 2] - [lindex $row_tops 1]}]
  set upper_channel [expr {[lindex $row_bottoms 3] - [lindex $row_tops 2]}]
  report [expr {$lower_channel >= $channel_height - 4.0 && $upper_channel >= $channel_height - 4.0}] \
    [format "lane channels %.1f and %.1f um tall" $lower_channel $upper_channel]
  report [expr {$backs >= 0.0 && $backs < 4.0}] [format "backs of bank rows 1 and 2 meet, gap %.2f um" $backs]
}

foreach {master orient where} [list $sample_master R90 south-west $context_master R270 east] {
  set found [expr {[dict exists $others $master] ? [dict get $others $master] : {}}]
  if {[llength $found] != 1} {
    report 0 "one instance of $master, found [llength $found]"
    continue
  }
  set inst [lindex $found 0]
  lassign [box_of $inst] x0 y0 x1 y1
  if {$where eq "south-west"} {
    set placed [expr {abs($x0 - $core_x) < 1.0 && abs($y0 - $core_y) < 4.0}]
  } else {
    set placed [expr {$core_right - $x1 < 1.0 && abs($y0 - $core_y - $context_ram_bottom) < 20.0}]
  }
  report [expr {[$inst getOrient] eq $orient && $placed}] \
    [format "%s %s at (%.1f, %.1f), expected %s %s" [$inst getName] [$inst getOrient] $x0 $y0 $orient $where]
  report [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[$inst getName] is fixed"
}

# KEEP-OUTS
set macro_boxes [lmap inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}]
}]
set spine_box {}
if {[llength $row_keys] == 4} {
  set middle [expr {($core_x + $core_right) / 2.0}]
  set spine_box [list [expr {$middle - $spine_width / 2.0 + 0.01}] [lindex $row_bottoms 0] \
    [expr {$middle + $spine_width / 2.0 - 0.01}] [lindex $row_tops 3]]
}
set clock_pin [box_of [lindex [[$block findBTerm core_clk] getBPins] 0]]
set clock_x [expr {([lindex $clock_pin 0] + [lindex $clock_pin 2]) / 2.0}]
set clock_y [expr {([lindex $clock_pin 1] + [lindex $clock_pin 3]) / 2.0}]
set in_halo 0
set in_spine 0
set out_of_reach 0
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [box_of $inst]
  foreach macro_box $macro_boxes {
    if {[overlaps $box $macro_box]} {
      incr in_halo
      break
    }
  }
  if {$spine_box ne "" && [overlaps $box $spine_box]} {
    incr in_spine
  }
  lassign $box x0 y0 x1 y1
  set far_x [expr {max(abs($x0 - $clock_x), abs($x1 - $clock_x))}]
  if {$far_x + $y1 - $clock_y > $clock_reach} {
    incr out_of_reach
  }
}
report [expr {$unplaced == 0}] "$unplaced cells unplaced"
report [expr {$in_halo == 0}] "$in_halo cells inside the ${macro_halo} um macro keep-out"
report [expr {$in_spine == 0}] "$in_spine cells inside the spine"
report [expr {$out_of_reach == 0}] "$out_of_reach cells beyond $clock_reach um of the core_clk pin"

# CHANNEL DENSITY
if {[llength $row_keys] == 4} {
  set west_edge [lindex [lsort -real [lmap inst $banks {lindex [box_of $inst] 0}]] 0]
  set east_edge [lindex [lsort -real [lmap inst $banks {lindex [box_of $inst] 2}]] end]
  set middle [expr {($core_x + $core_right) / 2.0}]
  set channels [list \
    "lower west" [list $west_edge [lindex $row_tops 0] [expr {$middle - $spine_width / 2.0}] [lindex $row_bottoms 1]] \
    "lower east" [list [expr {$middle + $spine_width / 2.0}] [lindex $row_tops 0] $east_edge [lindex $row_bottoms 1]] \
    "upper west" [list $west_edge [lindex $row_tops 2] [expr {$middle - $spine_width / 2.0}] [lindex $row_bottoms 3]] \
    "upper east" [list [expr {$middle + $spine_width / 2.0}] [lindex $row_tops 2] $east_edge [lindex $row_bottoms 3]]]
  foreach {name channel} $channels {
    lassign $channel cx0 cy0 cx1 cy1
    set free [expr {($cx1 - $cx0) * ($cy1 - $cy0 - 2 * $macro_halo)}]
    set used 0.0
    foreach inst $cells {
      lassign [box_of $inst] x0 y0 x1 y1
      set overlap_x [expr {min($x1, $cx1) - max($x0, $cx0)}]
      set overlap_y [expr {min($y1, $cy1) - max($y0, $cy0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set used [expr {$used + $overlap_x * $overlap_y}]
      }
    }
    set density [expr {100.0 * $used / $free}]
    report [expr {$density <= $channel_density_limit}] [format "%s channel density %.1f%%, limit %.0f%%" $name $density $channel_density_limit]
  }
}

# PINS
proc pins_on_edge {patterns edge low high} {
  global block core_x core_y core_right core_top
  set die [box_of [$block getDieArea]]
  set count 0
  set misplaced [list]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set pins [[$block findBTerm $name] getBPins]
      if {[llength $pins] == 0} {
        lappend misplaced $name
        continue
      }
      lassign [box_of [lindex $pins 0]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0}]
      set y [expr {($y0 + $y1) / 2.0}]
      switch $edge {
        south {set ok [expr {$y0 <= [lindex $die 1] + 0.01 && $x >= $core_x + $low && $x <= $core_x + $high}]}
        north {set ok [expr {$y1 >= [lindex $die 3] - 0.01 && $x >= $core_x + $low && $x <= $core_x + $high}]}
        east {set ok [expr {$x1 >= [lindex $die 2] - 0.01 && $y >= $core_y + $low && $y <= $core_y + $high}]}
        west {set ok [expr {$x0 <= [lindex $die 0] + 0.01 && $y >= $core_y + $low && $y <= $core_y + $high}]}
      }
      if {!$ok} {
        lappend misplaced $name
      }
      incr count
    }
  }
  report [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$count pins of $patterns on the $edge edge between $low and $high um[expr {[llength $misplaced] ? ", misplaced: [lrange $misplaced 0 4]" : ""}]"
}

set half [expr {$core_width / 2.0}]
pins_on_edge {smp_valid smp_data[*] iq_clk iq_rst_n} south {*}$sample_pin_span
pins_on_edge {core_clk core_rst_n} south [expr {$half - 2 * $clock_pin_pitch}] [expr {$half + 2 * $clock_pin_pitch}]
pins_on_edge {ai_* grant_* path_* maci_*} east {*}$link_pin_span
pins_on_edge {apb_*} north [expr {$half - $apb_pin_half_width}] [expr {$half + $apb_pin_half_width}]
pins_on_edge {scan_en test_mode scan_in[*] scan_out[*]} west {*}$scan_pin_span

# LAYERS
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
report [expr {[lsearch $layer_order $signal_layer_top] == 4 && [lsearch $layer_order $signal_layer_bottom] >= 0 && [lsearch $layer_order $signal_layer_bottom] <= 4}] \
  "signal layers $signal_layer_bottom to $signal_layer_top, within Metal1 to Metal5"
set high_signal 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
          incr high_signal
        }
      } elseif {[lsearch $layer_order $layer] > 4} {
        incr high_signal
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # The wire is read through its decoder, since dbWire lists no shapes here.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM]} {
      continue
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > 4} {
      incr high_signal
    }
  }
}
report [expr {$high_signal == 0}] "$high_signal signal shapes above Metal5 or supply pins off TopMetal1"
set top2 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr top2
      }
    }
  }
}
report [expr {$top2 == 0}] "$top2 grid shapes on TopMetal2"

# SCAN CHAINS
set clock_of [dict create]
foreach clock {iq_clk apb_clk core_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    dict set clock_of [[sta::sta_to_db_inst $register] getName] $clock
  }
}
set scan_flops [lmap inst $cells {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
# Spare flops stay out of the chains by design (plan, Spare cells), so
# they are counted apart.
set plain_flops 0
set spare_flops 0
foreach inst $cells {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    if {[string match spare_g* [$inst getName]]} {
      incr spare_flops
    } else {
      incr plain_flops
    }
  }
}
report [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, $plain_flops flops without scan besides $spare_flops spare flops"

# Loads of a net, looking through buffers that repair added.
proc sinks_of {net} {
  set found [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    # Hold repair puts delay cells into the chains as well as buffers.
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[sinks_of [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc first_stage {inst} {
  global clock_of
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
      return 1
    }
    set name [$inst getName]
    set source_name [$source getName]
    if {[dict exists $clock_of $source_name] && [dict exists $clock_of $name] &&
        [dict get $clock_of $source_name] ne [dict get $clock_of $name]} {
      return 1
    }
  }
  return 0
}

set enable_loads [dict create]
foreach sink [sinks_of [[$block findBTerm scan_en] getNet]] {
  if {![catch {$sink getMTerm} mterm]} {
    dict set enable_loads "[[$sink getInst] getName]/[$mterm getName]" 1
  }
}

set chained [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set expected [lindex $scan_chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks [dict create]
  set reached_out 0
  set last ""
  set broken ""
  set no_enable 0
  while {$net ne "NULL"} {
    set next "NULL"
    foreach sink [sinks_of $net] {
      if {[catch {$sink getMTerm}]} {
        if {[$sink getName] eq "scan_out\[$chain\]"} {
          set reached_out 1
        }
        continue
      }
      if {[[$sink getMTerm] getName] ne "SCD"} {
        continue
      }
      set inst [$sink getInst]
      if {[dict exists $chained [$inst getName]]} {
        set broken "loop at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set last $inst
      if {![dict exists $enable_loads "[$inst getName]/SCE"]} {
        incr no_enable
      }
      if {[dict exists $clock_of [$inst getName]]} {
        dict set clocks [dict get $clock_of [$inst getName]] 1
      } else {
        dict set clocks none 1
      }
      set next [[$inst findITerm Q] getNet]
    }
    if {$reached_out || $broken ne ""} {
      break
    }
    set net $next
  }
  report [expr {$reached_out && $length > 0 && $broken eq ""}] \
    "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] through $length flops $broken"
  report [expr {[dict keys $clocks] eq [list $expected]}] "chain $chain clocks [dict keys $clocks], expected $expected"
  report [expr {$no_enable == 0}] "chain $chain: $no_enable flops without scan_en on SCE"
  if {$last ne ""} {
    report [expr {![first_stage $last]}] "chain $chain ends on [$last getName], no synchroniser first stage"
  }
}
report [expr {[dict size $chained] == [llength $scan_flops]}] \
  "[dict size $chained] of [llength $scan_flops] scan flops lie on a chain"

# VERDICT
if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
