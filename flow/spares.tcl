source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_stage 5_2_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

# KEEP-OUTS
# A group needs a free patch of rows: SRAMs with a margin, the spine and
# the corner keep-outs are excluded.
set spare_clearance 20.0
set blocked [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] / double($dbu) - $spare_clearance}] [expr {[$box yMin] / double($dbu) - $spare_clearance}] \
      [expr {[$box xMax] / double($dbu) + $spare_clearance}] [expr {[$box yMax] / double($dbu) + $spare_clearance}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set patch_width 40.0
set patch_height [expr {4 * $row_height}]
proc patch_free {x y} {
  global blocked patch_width patch_height core_x core_y core_right core_top
  set x0 [expr {$x - $patch_width / 2.0}]
  set y0 [expr {$y - $patch_height / 2.0}]
  set x1 [expr {$x + $patch_width / 2.0}]
  set y1 [expr {$y + $patch_height / 2.0}]
  if {$x0 < $core_x + 5.0 || $y0 < $core_y + 5.0 || $x1 > $core_right - 5.0 || $y1 > $core_top - 5.0} {
    return 0
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

proc point_free {x y} {
  global blocked
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

proc nearest_free {x y} {
  global blocked
  for {set pass 0} {$pass < 4 && ![point_free $x $y]} {incr pass} {
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set moves [list [list [expr {$x - $bx0}] [expr {$bx0 - 0.1}] $y] [list [expr {$bx1 - $x}] [expr {$bx1 + 0.1}] $y] \
          [list [expr {$y - $by0}] $x [expr {$by0 - 0.1}]] [list [expr {$by1 - $y}] $x [expr {$by1 + 0.1}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        break
      }
    }
  }
  return [list $x $y]
}

# The nearest free patch within 300 um, in steps of 10 um.
proc free_spot {x y} {
  for {set radius 0} {$radius <= 300} {incr radius 10} {
    for {set dx -$radius} {$dx <= $radius} {incr dx 10} {
      foreach dy [lsort -unique [list [expr {$radius - abs($dx)}] [expr {abs($dx) - $radius}]]] {
        if {[patch_free [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  return ""
}

# STANDARD CELLS
set cell_xs [list]
set cell_ys [list]
set cell_families [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # Global placement leaves some cells over an SRAM or beside it, and
  # legalisation moves them to its edge: those are left to the groups
  # around it (on the r20 trial no cell was then over 200 um from a group).
  if {![point_free $x $y]} {
    continue
  }
  lappend cell_xs $x
  lappend cell_ys $y
  switch -regexp -- $name {
    {^sg13g2_s?df} { lappend cell_families flop }
    {^sg13g2_mux} { lappend cell_families mux }
    {^sg13g2_xn?or} { lappend cell_families xor }
    {^sg13g2_a\d+oi} { lappend cell_families aoi }
    {^sg13g2_o\d+ai} { lappend cell_families oai }
    {^sg13g2_nand} { lappend cell_families nand }
    {^sg13g2_nor} { lappend cell_families nor }
    default { lappend cell_families other }
  }
}
set cell_count [llength $cell_xs]

# GRID
# Points on a regular grid over the core, each moved to the nearest free
# patch. Points inside an SRAM or the spine are dropped, and the cells they
# would have served are picked up by the coverage pass below.
set spare_pitch 280.0
set spare_reach 200.0                   ;# um, from every cell to its nearest group
set columns [expr {int(ceil(($core_right - $core_x) / $spare_pitch))}]
set rows [expr {int(ceil(($core_top - $core_y) / $spare_pitch))}]
set pitch_x [expr {($core_right - $core_x) / $columns}]
set pitch_y [expr {($core_top - $core_y) / $rows}]
set groups [list]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
    if {[patch_free $x $y]} {
      lappend groups [list $x $y]
    } else {
      set spot [free_spot $x $y]
      if {$spot ne ""} {
        lappend groups $spot
      }
    }
  }
}
set grid_groups [llength $groups]

# COVERAGE
# Every cell must have a group within spare_reach. The farthest cell left
# out gets a group of its own until none is left.
set nearest [lrepeat $cell_count 1e9]
set owner [lrepeat $cell_count -1]
proc cover {index} {
  global groups cell_xs cell_ys nearest owner cell_count
  lassign [lindex $groups $index] gx gy
  for {set i 0} {$i < $cell_count} {incr i} {
    set dx [expr {[lindex $cell_xs $i] - $gx}]
    set dy [expr {[lindex $cell_ys $i] - $gy}]
    set distance [expr {sqrt($dx * $dx + $dy * $dy)}]
    if {$distance < [lindex $nearest $i]} {
      lset nearest $i $distance
      lset owner $i $index
    }
  }
}
for {set index 0} {$index < [llength $groups]} {incr index} {
  cover $index
}
# A cell whose nearest free patch is itself out of reach is given up and
# counted.
set given_up 0
while {1} {
  set worst -1
  set worst_distance $spare_reach
  for {set i 0} {$i < $cell_count} {incr i} {
    if {[lindex $nearest $i] > $worst_distance} {
      set worst_distance [lindex $nearest $i]
      set worst $i
    }
  }
  if {$worst < 0} {
    break
  }
  set spot [free_spot [lindex $cell_xs $worst] [lindex $cell_ys $worst]]
  if {$spot ne ""} {
    lappend groups $spot
    cover [expr {[llength $groups] - 1}]
  }
  if {[lindex $nearest $worst] > $spare_reach} {
    lset nearest $worst 0.0
    incr given_up
  }
}
set farthest [tcl::mathfunc::max {*}$nearest]

# MIX
# Every group holds the base mix, and two more gates of the two commonest
# kinds of logic among the cells it serves.
set base_mix {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dfrbpq_1 2
}
set family_master {
  nand sg13g2_nand2_2 nor sg13g2_nor2_2 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
  mux sg13g2_mux2_1 xor sg13g2_xor2_1
}
set tallies [lrepeat [llength $groups] {}]
for {set i 0} {$i < $cell_count} {incr i} {
  set index [lindex $owner $i]
  set tally [lindex $tallies $index]
  dict incr tally [lindex $cell_families $i]
  lset tallies $index $tally
}

# CLOCKS
# Spare flops take the clock net that most flops served by their group
# use, so that they are sinks of that region's tree and an ECO rewires only
# their data pins.
set clock_votes [lrepeat [llength $groups] {}]
foreach clock {core_clk iq_clk apb_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lassign [nearest_free [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] x y
    set best 1e9
    set index 0
    set owner_index 0
    foreach group $groups {
      lassign $group gx gy
      set distance [expr {hypot($x - $gx, $y - $gy)}]
      if {$distance < $best} {
        set best $distance
        set owner_index $index
      }
      incr index
    }
    set votes [lindex $clock_votes $owner_index]
    dict incr votes [[$clock_pin getNet] getName]
    lset clock_votes $owner_index $votes
  }
}
# A group that serves no flop takes the clock of the nearest one that does.
proc group_clock {index} {
  global clock_votes block groups
  lassign [lindex $groups $index] x y
  set order [list]
  set other 0
  foreach group $groups {
    lassign $group gx gy
    lappend order [list [expr {hypot($x - $gx, $y - $gy)}] $other]
    incr other
  }
  foreach entry [lsort -real -index 0 $order] {
    set votes [lindex $clock_votes [lindex $entry 1]]
    if {[dict size $votes] > 0} {
      set name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      return [$block findNet $name]
    }
  }
  return ""
}

# GROUPS
# Cells stack in four rows around the group's point and are legalised with
# the rest of the design. Inputs share a tie cell by eights, within the
# Liberty fanout limit.
set tie_fanout 8
set spare_cells 0
set tie_cells 0
set spare_area 0.0
set flop_count 0
set mix_counts [dict create]
set untouched [list]
set tie_nets [list]
set index 0
foreach group $groups tally $tallies {
  lassign $group gx gy
  set tag [format "spare_g%03d" $index]
  set mix $base_mix
  set ranked [lsort -stride 2 -index 1 -integer -decreasing \
    [dict filter $tally script {family count} {dict exists $family_master $family}]]
  foreach {family count} [lrange $ranked 0 3] {
    lappend mix [dict get $family_master $family] 1
  }

  set x [expr {$gx - $patch_width / 2.0}]
  set row 0
  set inputs [list]
  set kinds [dict create]
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    set kind [regsub {^sg13g2_} $master_name {}]
    for {set k 0} {$k < $count} {incr k} {
      set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
      dict set kinds $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$number]
      set y [expr {$gy - $patch_height / 2.0 + $row * $row_height}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      set row [expr {($row + 1) % 4}]
      if {$row == 0} {
        set x [expr {$x + 6.0}]
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK"} {
          set clock_net [group_clock $index]
          if {$clock_net eq ""} {
            error "no flop among the cells of $tag to take a clock from"
          }
          $iterm connect $clock_net
        } elseif {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
      if {[string match sg13g2_df* $master_name]} {
        incr flop_count
      } else {
        lappend untouched $inst
      }
      dict incr mix_counts $master_name
      incr spare_cells
      set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }

  set tie_master [$db findMaster sg13g2_tielo]
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set number [expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master ${tag}_tie_$number]
    set y [expr {$gy - $patch_height / 2.0 + $row * $row_height}]
    $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    lappend untouched $tie
    set row [expr {($row + 1) % 4}]
    if {$row == 0} {
      set x [expr {$x + 6.0}]
    }
    set net [odb::dbNet_create $block ${tag}_tie_${number}_net]
    lappend tie_nets $net
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    incr tie_cells
    set spare_area [expr {$spare_area + [$tie_master getWidth] * double([$tie_master getHeight]) / $dbu / $dbu}]
  }
  incr index
}
connect_supplies

# A dont_touch cell takes no new connection, so it is set last.
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# REPORT
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match spare_g* [$inst getName]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
puts [format "spares: %d groups (%d on the %dx%d grid, %d for coverage), farthest cell %.0f um from its group, %d cells out of reach" \
  [llength $groups] $grid_groups $columns $rows [expr {[llength $groups] - $grid_groups}] $farthest $given_up]
puts [format "spares: %d cells, %d flops, %d tie cells, %.0f um2, %.2f%% of the standard-cell area" \
  $spare_cells $flop_count $tie_cells $spare_area [expr {100.0 * $spare_area / $logic_area}]]
puts "spares: mix [lsort -stride 2 $mix_counts]"

write_db [file join $build_dir 5_2_spare.odb]
