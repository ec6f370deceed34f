source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] tree.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
# Both corners stay loaded from here on, because the bank inputs need more
# hold at the slow corner than at the fast one.
read_corner_libraries
read_db [file join $back_dir 5_3_place.odb]
set ::test_ports_free 1
read_sdc $func_sdc
set_corner_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [expr {double([$core yMin]) / $dbu}]

# REGION GATES
# The gates sit in the south strip beside the port. Offsets from the port are
# in um. The lanes' gate stands at the foot of the spine, the peak gate
# towards the west column, and the searcher and manager gates towards the
# east strip.
set clock_port [$block findBTerm core_clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set gate_offsets {
  lanes {0 45}
  peak {-60 30}
  search {60 30}
  mgr {90 50}
}
foreach {region offset} $gate_offsets {
  lassign $offset dx dy
  place_inst -name u_gate_$region.u_cell -location [list [expr {$port_x + $dx}] [expr {$core_y + $dy}]] \
    -status PLACED
}

# CLOCK ROOT
# The port drives one root buffer, whose net carries only the four gates and
# the buffer that starts the ungated branch. Buffers that the tree builder
# must not rebuild use sg13g2_buf_16, which is kept out of its own list.
insert_buffer -net core_clk -buffer_cell sg13g2_buf_16 -buffer_name clk_root_ \
  -net_name clk_root_ -location [list $port_x [expr {$core_y + 8.0}]]
set root_buffer [inserted clk_root_]
set root_net [[$root_buffer findITerm X] getNet]

set free_pins [list]
foreach iterm [net_loads $root_net] {
  if {![string match u_gate_* [pin_name $iterm]]} {
    lappend free_pins [get_pins [pin_name $iterm]]
  }
}
insert_buffer -net [$root_net getName] -load_pins $free_pins -buffer_cell sg13g2_buf_16 \
  -buffer_name clk_free_ -net_name clk_free_ -location [list [expr {$port_x - 30.0}] [expr {$core_y + 30.0}]]
set free_buffer [inserted clk_free_]

# Each gate drives one buffer beside it, which carries the region's trunk.
set region_drivers [dict create free $free_buffer]
foreach {region offset} $gate_offsets {
  lassign $offset dx dy
  insert_buffer -net clk_$region -buffer_cell sg13g2_buf_16 -buffer_name clk_${region}_drive_ \
    -net_name clk_${region}_drive_ -location [list [expr {$port_x + $dx}] [expr {$core_y + $dy + 10.0}]]
  dict set region_drivers $region [inserted clk_${region}_drive_]
}

# The root cells are legalised and then made firm, so that later
# legalisation of the tree leaves them beside the port.
detailed_placement
set root_cells [concat $root_buffer [dict values $region_drivers] \
  [lmap region {lanes peak search mgr} {$block findInst u_gate_$region.u_cell}]]
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  lassign [pin_xy [lindex [$inst getITerms] 0]] x y
  puts "root: [$inst getName] at [format %.1f $x] [format %.1f $y], [format %.1f [expr {abs($x - $port_x) + $y}]] um from the port"
}


# IQ AND APB ROOTS
# Each port drives one root buffer just inside the core edge.
foreach clock {iq_clk apb_clk} {
  set box [[$block findBTerm $clock] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {min(max($y, [$core yMin] / $dbu + 8.0), [$core yMax] / $dbu - 8.0)}]
  insert_buffer -net $clock -buffer_cell sg13g2_buf_16 -buffer_name clk_${clock}_root_ \
    -net_name clk_${clock}_root_ -location [list $x $y]
  dict set region_drivers $clock [inserted clk_${clock}_root_]
}
detailed_placement

# TAP GROUPS
# Each region's sinks are split into compact groups (k-means on their
# positions), each under a tap of its own: about 700 sinks to a group, and
# more groups while one spans more than tap_span, up to eight. The ungated
# branch has four clusters far apart, which two groups by count alone
# would join across the die.
set tap_group_size 700
set tap_span 800.0                      ;# um, longer side of a group's box
proc kmeans {sinks count} {
  set ordered [lsort -real -index 1 $sinks]
  set centres [list]
  for {set group 0} {$group < $count} {incr group} {
    set sink [lindex $ordered [expr {int(($group + 0.5) * [llength $ordered] / $count)}]]
    lappend centres [lrange $sink 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set members [lrepeat $count [list]]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance 1e18
      for {set group 0} {$group < $count} {incr group} {
        lassign [lindex $centres $group] cx cy
        set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $sink]]
    }
    for {set group 0} {$group < $count} {incr group} {
      set group_sinks [lindex $members $group]
      if {[llength $group_sinks] > 0} {
        set cx [expr {[tcl::mathop::+ {*}[lmap sink $group_sinks {lindex $sink 1}]] / [llength $group_sinks]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap sink $group_sinks {lindex $sink 2}]] / [llength $group_sinks]}]
        lset centres $group [list $cx $cy]
      }
    }
  }
  return [lsearch -all -inline -not -exact $members {}]
}

proc group_span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc tap_groups {loads} {
  global tap_group_size tap_span
  set sinks [lmap iterm $loads {list $iterm {*}[pin_xy $iterm]}]
  set count [expr {max(1, min(8, ([llength $sinks] + $tap_group_size - 1) / $tap_group_size))}]
  while 1 {
    set groups [kmeans $sinks $count]
    set widest [tcl::mathfunc::max {*}[lmap group $groups {group_span $group}]]
    if {$widest <= $tap_span || $count >= 8} {
      break
    }
    incr count
  }
  return [lmap group $groups {lmap sink $group {lindex $sink 0}}]
}

# TAP TREES
# Below every tap the sinks are split along the longer side of their box
# until each group holds at most eight and spans at most its level's
# limit, and each group gets a buffer at its centre. The buffers are
# grouped the same way, level by level, and every tap gets tap_levels
# levels, so every sink of core_clk sits at the same buffer depth. Groups
# cut by count alone spanned up to 870 um at the leaves on r10's first
# tree, across bank rows, and their wires read up to 1.4 ns late at global
# route.
#
# A group is also cut while its net, estimated as its minimum spanning tree
# from the buffer at its centre, would load its driver beyond net_budget at
# the slow corner. On r12 upper-level nets of eight sg13g2_buf_16 inputs over
# up to 2,000 um read up to 375 fF at typical against the SDC's 250 fF, and
# one level-2 net of 298 fF made a launch clock 0.72 ns late. Level 3 takes
# sg13g2_buf_8, whose input is half the load of sg13g2_buf_16's.
set tap_levels 4
set level_cells {1 sg13g2_buf_8 2 sg13g2_buf_8 3 sg13g2_buf_8 4 sg13g2_buf_16 5 sg13g2_buf_16}
set level_spans {1 100.0 2 300.0 3 800.0 4 2000.0 5 2000.0}   ;# um, longest side of a group
set net_budget 0.190                    ;# pF at the slow corner, against 0.25 in the SDC
# Metal3 and Metal4 at the slow corner (0.205 and 0.186 fF/um), with a
# fifth more for the routed wire over its spanning tree.
set wire_cap_per_um 0.00024             ;# pF/um
set pin_caps {sg13g2_buf_16 0.0171 sg13g2_buf_8 0.0086 sg13g2_buf_4 0.0037}
set default_pin_cap 0.0040              ;# pF, flops, gates and SRAM clock pins

proc pin_cap {iterm} {
  global pin_caps default_pin_cap
  set master [[[$iterm getInst] getMaster] getName]
  if {[dict exists $pin_caps $master]} {
    return [dict get $pin_caps $master]
  }
  return $default_pin_cap
}

# Prim's tree over the loads and the driver at their centre, in Manhattan
# distance.
proc spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [list [lindex $points 0]]
  set outside [lrange $points 1 end]
  set best [lmap point $outside {expr {1e18}}]
  set total 0.0
  set last [lindex $points 0]
  while {[llength $outside] > 0} {
    lassign $last lx ly
    set pick 0
    set pick_distance 1e18
    for {set i 0} {$i < [llength $outside]} {incr i} {
      lassign [lindex $outside $i] x y
      set distance [expr {min([lindex $best $i], abs($x - $lx) + abs($y - $ly))}]
      lset best $i $distance
      if {$distance < $pick_distance} {
        set pick $i
        set pick_distance $distance
      }
    }
    set total [expr {$total + $pick_distance}]
    set last [lindex $outside $pick]
    set outside [lreplace $outside $pick $pick]
    set best [lreplace $best $pick $pick]
  }
  return $total
}

proc net_estimate {loads} {
  global wire_cap_per_um
  set points [lmap iterm $loads {pin_xy $iterm}]
  lassign [centre_of $loads] x y
  lappend points [free_point $x $y]
  set cap [expr {[spanning_length $points] * $wire_cap_per_um}]
  foreach iterm $loads {
    set cap [expr {$cap + [pin_cap $iterm]}]
  }
  return $cap
}

# FREE SITES
# A buffer placed at its group's centre may fall on an SRAM, its halo or a
# blockage; legalisation then moved it up to 400 um on r12, after the level
# above had been grouped by the old place. Each buffer therefore goes to the
# nearest point of a row outside every placement blockage (free_point gives
# the cell's origin there), and the next level is grouped from there.
set row_height 3.78
set free_rows [dict create]
set blockage_boxes [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  set segments [list [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]]
  foreach blocked $blockage_boxes {
    lassign $blocked bx0 by0 bx1 by1
    if {$by0 >= $y1 || $by1 <= $y0} {
      continue
    }
    set cut [list]
    foreach segment $segments {
      lassign $segment sx0 sx1
      if {$bx1 <= $sx0 || $bx0 >= $sx1} {
        lappend cut $segment
        continue
      }
      if {$bx0 > $sx0} {
        lappend cut [list $sx0 $bx0]
      }
      if {$bx1 < $sx1} {
        lappend cut [list $bx1 $sx1]
      }
    }
    set segments $cut
  }
  set band [expr {int(floor(($y0 - $core_y) / $row_height + 0.5))}]
  foreach segment $segments {
    # The buffer's origin keeps 4 um inside the segment's ends.
    lassign $segment sx0 sx1
    if {$sx1 - $sx0 > 10.0} {
      dict lappend free_rows $band [list [expr {$sx0 + 1.0}] [expr {$sx1 - 9.0}] $y0]
    }
  }
}
set band_count [expr {int(ceil(([$core yMax] / double($dbu) - $core_y) / $row_height))}]

proc free_point {x y} {
  global free_rows row_height core_y band_count
  set home [expr {int(floor(($y - $core_y) / $row_height))}]
  set best_cost 1e18
  set best [list $x $y]
  for {set step 0} {$step < $band_count} {incr step} {
    if {$step * $row_height - $row_height > $best_cost} {
      break
    }
    foreach band [lsort -unique [list [expr {$home - $step}] [expr {$home + $step}]]] {
      if {![dict exists $free_rows $band]} {
        continue
      }
      foreach segment [dict get $free_rows $band] {
        lassign $segment sx0 sx1 sy
        set px [expr {min(max($x, $sx0), $sx1)}]
        set cost [expr {abs($px - $x) + abs($sy + $row_height / 2.0 - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $px $sy]
        }
      }
    }
  }
  return $best
}

proc compact_groups {loads size span} {
  set points [lmap iterm $loads {list $iterm {*}[pin_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= $size && max($width, $height) <= $span} {
    if {$count < 2 || [net_estimate $loads] <= $::net_budget} {
      return [list $loads]
    }
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set coords [lmap point $sorted {lindex $point $axis}]

  # The cut falls at the widest gap in the middle half, or at the balanced
  # count when no gap there is wider than a tenth of the span. A group
  # already small enough in count is cut at its widest gap anywhere.
  if {$count <= $size} {
    set low 1
    set high [expr {$count - 1}]
  } else {
    set groups [expr {($count + $size - 1) / $size}]
    set split [expr {(($groups + 1) / 2) * $count / $groups}]
    set low [expr {max(1, $count / 4)}]
    set high [expr {max($low, 3 * $count / 4)}]
  }
  set gap 0.0
  for {set i $low} {$i <= $high} {incr i} {
    set width_here [expr {[lindex $coords $i] - [lindex $coords [expr {$i - 1}]]}]
    if {$width_here > $gap} {
      set gap $width_here
      set cut $i
    }
  }
  if {$count > $size && $gap <= 0.1 * $span} {
    set cut $split
  }
  set first [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $cut end] {lindex $point 0}]
  return [concat [compact_groups $first $size $span] [compact_groups $second $size $span]]
}

proc centre_of {loads} {
  set xs [lmap iterm $loads {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_xy $iterm] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc drive_group {master name loads} {
  global block
  lassign [centre_of $loads] x y
  lassign [free_point $x $y] x y
  set buffer [create_placed $master $name $x $y]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $out
  }
  [$buffer findITerm X] connect $out
  return $buffer
}

proc build_tap {loads tag} {
  global tap_levels level_cells level_spans
  set current $loads
  for {set level 1} {$level <= $tap_levels || [llength $current] > 8} {incr level} {
    if {$level > $tap_levels} {
      puts "tree: $tag takes a level more than the others"
    }
    set next [list]
    set index 0
    foreach group [compact_groups $current 8 [dict get $level_spans [expr {min($level, 5)}]]] {
      set buffer [drive_group [dict get $level_cells [expr {min($level, 5)}]] clk_${tag}_l${level}_$index $group]
      lappend next [$buffer findITerm A]
      incr index
    }
    set current $next
  }
  return [drive_group sg13g2_buf_16 clk_${tag}_tap $current]
}

set taps [dict create]
dict for {region driver} $region_drivers {
  set loads [net_loads [[$driver findITerm X] getNet]]
  set index 0
  foreach group [tap_groups $loads] {
    set tap [build_tap $group ${region}$index]
    dict set taps [$tap getName] $region
    lassign [pin_xy [$tap findITerm A]] x y
    puts [format "tap: %s %d sinks at %.0f %.0f" [$tap getName] [llength $group] $x $y]
    incr index
  }
}

# TRUNKS
# Each tap hangs on a chain of its own from the region driver. The chain
# starts with a repeater beside the driver, so the driver's net stays short,
# and then has the same number of repeaters on every chain of a clock,
# spaced evenly along its length. Every tap so sits at the same buffer
# depth, and nearer taps differ only by wire. The longest chain sets the
# count at one repeater every trunk_step. Chains to taps above the banks
# run north up the spine first and then along the tap's channel; chains to
# the west column and the east strip run along the south strip first, so
# that only the lanes' chains use the spine.
set trunk_step 800.0                    ;# um between repeaters on the longest chain
set bank_xs [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend bank_xs [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]
  }
}
set bank_west [tcl::mathfunc::min {*}$bank_xs]
set bank_east [tcl::mathfunc::max {*}$bank_xs]

proc chain_points {x y tx ty count} {
  global bank_west bank_east
  set rise [expr {$ty - $y}]
  set run [expr {$tx - $x}]
  set length [expr {abs($rise) + abs($run)}]
  set north_first [expr {$tx >= $bank_west && $tx <= $bank_east}]
  set points [list]
  for {set k 1} {$k <= $count} {incr k} {
    set d [expr {$k * $length / ($count + 1)}]
    if {$north_first} {
      if {$d <= abs($rise)} {
        lappend points [list $x [expr {$y + ($rise < 0 ? -$d : $d)}]]
      } else {
        set along [expr {$d - abs($rise)}]
        lappend points [list [expr {$x + ($run < 0 ? -$along : $along)}] $ty]
      }
    } else {
      if {$d <= abs($run)} {
        lappend points [list [expr {$x + ($run < 0 ? -$d : $d)}] $y]
      } else {
        set along [expr {$d - abs($run)}]
        lappend points [list $tx [expr {$y + ($rise < 0 ? -$along : $along)}]]
      }
    }
  }
  return $points
}

proc chain_length {tap} {
  global taps region_drivers
  set driver [dict get $region_drivers [dict get $taps [$tap getName]]]
  lassign [pin_xy [$driver findITerm X]] x y
  lassign [pin_xy [$tap findITerm A]] tx ty
  return [expr {abs($tx - $x) + abs($ty - $y)}]
}

set repeater_counts [dict create]
dict for {name region} $taps {
  set group [expr {$region in {iq_clk apb_clk} ? $region : "core_clk"}]
  set count [expr {int(ceil([chain_length [$block findInst $name]] / $trunk_step)) - 1}]
  if {![dict exists $repeater_counts $group] || [dict get $repeater_counts $group] < $count} {
    dict set repeater_counts $group [expr {max(0, $count)}]
  }
}
puts "trunk: repeaters per chain after the first $repeater_counts"

# The clock reach of the floorplan is derived for at most three repeaters
# after the first on core_clk. A fourth adds a stage to every chain and
# takes the latest sink past 2.9 ns.
if {[dict get $repeater_counts core_clk] > 3} {
  error "core_clk chains need [dict get $repeater_counts core_clk] repeaters after the first, over the three that the clock reach allows"
}

set trunk_nets [list]
dict for {name region} $taps {
  set tap [$block findInst $name]
  set driver [dict get $region_drivers $region]
  set feed [[$driver findITerm X] getNet]
  lappend trunk_nets $feed
  lassign [pin_xy [$driver findITerm X]] x y
  lassign [pin_xy [$tap findITerm A]] tx ty
  set step [expr {$y > 1000.0 ? -12.0 : 12.0}]
  set group [expr {$region in {iq_clk apb_clk} ? $region : "core_clk"}]
  set points [concat [list [list $x [expr {$y + $step}]]] \
    [chain_points $x [expr {$y + $step}] $tx $ty [dict get $repeater_counts $group]]]
  set index 0
  foreach point $points {
    set repeater [create_placed sg13g2_buf_16 ${name}_trunk$index {*}$point]
    set out [odb::dbNet_create $block ${name}_trunk${index}_net]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $out
    lappend trunk_nets $out
    set feed $out
    incr index
  }
  [$tap findITerm A] connect $feed
  puts [format "trunk: %s %d repeaters over %.0f um" $name $index [chain_length $tap]]
}

# Buffers that fell on an SRAM or in a full row move to the nearest free
# site, some of them far, since the bank rows hold no cells.
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# TRIM
for {set pass 0} {$pass < 3} {incr pass} {
  lassign [trim_taps $taps clk_trim] targets added
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}
delay_roots $targets clk_trim
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# TRUNK WIRES
# Trunks take double width and spacing on Metal4 and Metal5, which halves
# their resistance and coupling over runs of up to 800 um. create_ndr
# rejects a list of three layers (ODB-1006), and Metal3 keeps its own rule.
create_ndr -name clock_trunk -width {Metal4:0.4 Metal5:0.4} -spacing {Metal4:0.42 Metal5:0.42}
foreach net [concat $trunk_nets [list $root_net]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE REPORT
proc report_clock_trees {} {
  global taps block
  set regions [dict create]
  dict for {name region} $taps {
    set pins [tree_sinks [[[$block findInst $name] findITerm X] getNet]]
    report_tree $name $pins
    dict lappend regions $region {*}$pins
  }
  set all_core [list]
  dict for {region pins} $regions {
    report_tree $region $pins
    if {$region ni {iq_clk apb_clk}} {
      lappend all_core {*}$pins
    }
  }
  report_tree core_clk $all_core
  foreach region {lanes peak search mgr} {
    puts [format "latency: gate %-6s %.3f" $region [get_property [get_pins u_gate_$region.u_cell/CLK] arrival_max_rise]]
  }
}

set fanout_misses 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [llength [net_loads $net]] > 8} {
    puts "tree: [$net getName] has [llength [net_loads $net]] loads"
    incr fanout_misses
  }
}
puts "tree: $fanout_misses clock nets above eight loads"

report_clock_trees
report_corner_slack tree
write_db [file join $back_dir 6_1_tree.odb]
