source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] tree.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# SLEW AND LOAD ON THE EXTRACTED WIRES
# Repair at global route holds loads a quarter under the SDC's 250 fF on
# estimated wires, but on r14 the extracted loads still left 208 pins over
# it at sign-off (worst 404.8 fF) and 50 pins over its 2.0 ns slew, most of
# them sg13g2_buf_1 long-wire buffers from that repair driving Metal5 runs
# whose capacitance the platform's layer figures read at half (the layer
# figures are now fitted, see flow/corners.tcl). This stage mends what
# remains on the routed database, timed on its extracted wires, and routes
# again the nets that it changed. The routed tree trim runs after it (since
# r19; on r18 it ran before, and the clock net that this stage split there
# widened the core_clk window by 0.071 ns after the trim), so that the trim
# balances the split clock nets too; the setup ECO then sizes on the trim's
# extraction, so every cell placed here is timed with its routed wire.
#
# The resizer does not serve here. On r14's trimmed database
# repair_design -cap_margin 25 -slew_margin 20 on the extracted wires
# changed 475 cells, and after rerouting 147 of 209 load violations were
# still there (wire28971/X from 0.37 to 0.33 pF, its own new buffers up to
# 0.34 pF) and setup had fallen from -0.566 to -1.437 ns: it plans buffers
# on the pins' Steiner tree, while these wires run up to 1.5 times longer.
# So the stage splits each net itself, along its routed wire:
#
# - a signal net over load_floor at the slow corner keeps its nearer loads,
#   and its farther loads (by two groups by place, or the only load) move
#   behind a chain of sg13g2_buf_4, one for every segment_load of its
#   extracted load, spread evenly along the routed path from the driver to
#   the farthest of them. On r14's trimmed database buffers placed halfway
#   by Manhattan distance left 65 of 209 load violations (one net routed
#   1,605 um behind its buffer over 672 um of distance, round the banks),
#   though setup rose from -0.566 to -0.109 ns;
# - a clock net over load_floor has both groups behind an sg13g2_buf_16
#   each, halfway along the routed path to the group, so that every sink
#   below it gains the same buffer and its subtrees move later together. A
#   tap drives up to eight level-4 sg13g2_buf_16 (137 fF of inputs alone)
#   over a net that the tree cut at an estimated 190 fF, but on r14
#   clk_lanes5_tap_net (880 um of spanning tree, 1,372 um routed) read
#   261 fF at sign-off;
# - the driver of a pin over its slew limit, where the net is not split,
#   steps up one size.
#
# A buffer whose place falls on an SRAM moves along the path until it is
# clear of it; legalisation places it on a row.
# Port nets keep their wires and get no buffer (DRT-1010 on r09).
set load_floor 0.225                    ;# pF, the SDC's 250 fF less a tenth
set segment_load 0.16                   ;# pF of extracted load per net of a split
set signal_split_cell sg13g2_buf_4
set clock_split_cell sg13g2_buf_16

# Each round is a session of its own, which reads the database that the
# round before wrote (the first, the routed one) and writes it again before
# extracting: on r19's first run of the rounds in one session, the database
# written after the extraction stopped the trim's router with DRT-1010
# (non-orthogonal wires on untouched nets, port nets among them).
set elec_script [file normalize [info script]]
set round [expr {[info exists ::env(ELEC_ROUND)] ? $::env(ELEC_ROUND) : 1}]
set source_stage [expr {$round == 1 ? "7_2_route" : "7_2_elec"}]
read_corner_libraries
read_db [file join $back_dir $source_stage.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir $source_stage.$corner.spef]
}

# Pins over the slew and load limits at any corner, as report_check_types
# lists them.
proc electrical_violations {stage} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set slew 0
  set load 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance} $line]} {
      set section load
    } elseif {[regexp {^max } $line]} {
      set section other
    } elseif {[regexp {VIOLATED} $line]} {
      switch $section {
        slew { incr slew }
        load { incr load }
        other {}
        default { error "eco_elec: violation outside a section: $line" }
      }
    }
  }
  puts "eco_elec: $stage: $slew slew and $load load violations"
  return [list $slew $load]
}
report_corner_slack elec
set before [electrical_violations "extracted wires before repair"]

proc centre_of {loads} {
  set xs [lmap iterm $loads {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_xy $iterm] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The pins that report_check_types lists over a limit, each with its worst
# figure over the corners (pF or ns).
proc violating_pins {check} {
  sta::redirect_string_begin
  report_check_types -max_$check -violators -digits 4
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {VIOLATED} $line]} {
      if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit value]} {
        error "eco_elec: unparsed line: $line"
      }
      if {![dict exists $pins $pin] || [dict get $pins $pin] < $value} {
        dict set pins $pin $value
      }
    }
  }
  return $pins
}

# The database keeps the brackets of instance names escaped, as the
# netlist's escaped identifiers have them, where the timer's reports print
# them bare.
proc db_iterm {name} {
  global block
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL"} {
    error "eco_elec: no pin $name in the database"
  }
  return $iterm
}

# Two groups by place: seeded at the two loads farthest apart, then five
# rounds of nearest centre.
proc two_groups {loads} {
  set points [lmap iterm $loads {list $iterm {*}[pin_xy $iterm]}]
  set far -1.0
  foreach a $points {
    foreach b $points {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > $far} {
        set far $d
        set centres [list [lrange $a 1 2] [lrange $b 1 2]]
      }
    }
  }
  for {set round 0} {$round < 5} {incr round} {
    set groups [list [list] [list]]
    foreach point $points {
      set best 0
      set best_d 1e18
      foreach k {0 1} {
        lassign [lindex $centres $k] cx cy
        set d [expr {abs([lindex $point 1] - $cx) + abs([lindex $point 2] - $cy)}]
        if {$d < $best_d} {
          set best_d $d
          set best $k
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set groups [lmap group $groups {expr {[llength $group] == 0 ? [continue] : $group}}]
    if {[llength $groups] < 2} {
      break
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / [llength $group]}]
    }]
  }
  return [lmap group $groups {lmap point $group {lindex $point 0}}]
}

# The routed wire of a net as a graph of its points (um), and the path
# along it between the points nearest two places. Wires here often run far
# round the SRAM banks: on r14's trimmed database a buffer placed halfway
# between a driver and its load left 1,605 um of routed wire behind it over
# 672 um of Manhattan distance, still 0.359 pF.
proc wire_path {net from to} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set edges [dict create]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    set point [$path cget -point]
    set prev "[$point getX] [$point getY]"
    if {![dict exists $edges $prev]} {
      dict set edges $prev [dict create]
    }
    while {[$itr getNextShape $shape]} {
      set point [$shape cget -point]
      set here "[$point getX] [$point getY]"
      if {$here ne $prev} {
        set length [expr {(abs([lindex $here 0] - [lindex $prev 0]) + abs([lindex $here 1] - [lindex $prev 1])) / double($dbu)}]
        dict set edges $prev $here $length
        dict set edges $here $prev $length
      } elseif {![dict exists $edges $here]} {
        dict set edges $here [dict create]
      }
      set prev $here
    }
  }
  set ends [list]
  foreach place [list $from $to] {
    lassign $place px py
    set best ""
    set best_d 1e18
    foreach node [dict keys $edges] {
      set d [expr {abs([lindex $node 0] / double($dbu) - $px) + abs([lindex $node 1] / double($dbu) - $py)}]
      if {$d < $best_d} {
        set best_d $d
        set best $node
      }
    }
    lappend ends $best
  }
  lassign $ends start goal
  # Dijkstra over a few hundred points.
  set dist [dict create $start 0.0]
  set back [dict create]
  set open [list $start]
  set done [dict create]
  while {[llength $open] > 0} {
    set node ""
    set node_d 1e18
    foreach candidate $open {
      if {[dict get $dist $candidate] < $node_d} {
        set node_d [dict get $dist $candidate]
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    if {$node eq $goal} {
      break
    }
    dict for {next length} [dict get $edges $node] {
      if {[dict exists $done $next]} {
        continue
      }
      set d [expr {$node_d + $length}]
      if {![dict exists $dist $next]} {
        lappend open $next
      } elseif {[dict get $dist $next] <= $d} {
        continue
      }
      dict set dist $next $d
      dict set back $next $node
    }
  }
  if {![dict exists $done $goal]} {
    return {}
  }
  set points [list]
  for {set node $goal} {1} {set node [dict get $back $node]} {
    set points [linsert $points 0 [list [expr {[lindex $node 0] / double($dbu)}] [expr {[lindex $node 1] / double($dbu)}]]]
    if {$node eq $start} {
      break
    }
  }
  return $points
}

proc in_macro {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The point at a fraction of a path's length, moved along the path in steps
# of a fiftieth until it lies outside the SRAMs.
proc point_along {points fraction} {
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 12 -12 15 -15 20 -20} {
    set f [expr {min(1.0, max(0.0, $fraction + $step * 0.02))}]
    set want [expr {$f * $total}]
    set run 0.0
    set place [lindex $points end]
    for {set i 1} {$i < [llength $points]} {incr i} {
      lassign [lindex $points [expr {$i - 1}]] x0 y0
      lassign [lindex $points $i] x1 y1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$run + $length >= $want && $length > 0} {
        set t [expr {($want - $run) / $length}]
        set place [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        break
      }
      set run [expr {$run + $length}]
    }
    if {![in_macro {*}$place]} {
      return $place
    }
  }
  return $place
}

# Puts the loads in group behind a chain of count - 1 new buffers, spread
# evenly along the routed path from the driver at driver_xy to the group's
# load farthest from it, so that each of the count nets carries about an
# equal share of the routed wire. Without a routed path the buffer goes
# halfway between the driver and the group's centre.
proc chain_group {net group cell prefix count driver_xy} {
  global block chain_index
  lassign $driver_xy dx dy
  set target [lindex $group 0]
  set far -1.0
  foreach iterm $group {
    lassign [pin_xy $iterm] x y
    set d [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$d > $far} {
      set far $d
      set target $iterm
    }
  }
  set points [wire_path $net $driver_xy [pin_xy $target]]
  if {[llength $points] < 2} {
    set points [list $driver_xy [centre_of $group]]
  }
  set feed $net
  for {set i 1} {$i < $count} {incr i} {
    lassign [point_along $points [expr {double($i) / $count}]] x y
    set name $prefix$chain_index
    incr chain_index
    set buffer [create_placed $cell $name $x $y]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType [$net getSigType]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $out
    set feed $out
  }
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $feed
  }
  return [expr {[llength $points] >= 2}]
}

proc bigger_master {master} {
  global db
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  foreach s {1 2 4 8 16} {
    if {$s > $size && [$db findMaster ${base}_$s] ne "NULL"} {
      return ${base}_$s
    }
  }
  return ""
}

# The SRAMs' outlines, which no buffer of a split may fall on.
set macro_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
# The timer lists the pins over load_floor with the load limit set there
# for this list alone, and the SDC's limit back after it. On r18 only pins
# over the SDC's limit were listed, and wire22145/X, under it on the flow's
# extraction before fill, read 250.7 fF at sign-off.
if {![regexp {set_max_capacitance ([0-9.]+) \[current_design\]} [read [set sdc_file [open $func_sdc]]] -> sdc_load_limit]} {
  error "eco_elec: no set_max_capacitance for the design in $func_sdc"
}
close $sdc_file
# New buffers are numbered on from those of earlier rounds.
set chain_index 0
foreach inst [$block getInsts] {
  if {[regexp {^(?:clk_)?esplit([0-9]+)$} [$inst getName] -> index]} {
    set chain_index [expr {max($chain_index, $index + 1)}]
  }
}

# The antenna diodes on a net that is split go with the group of the load
# nearest to each. On r19's first pass they all stayed on the driver's net,
# which still had to reach the far end for them: five drivers read 254 to
# 294 fF after their split, each with a diode beside its far load.
proc attach_diodes {net groups} {
  set diodes [lmap iterm [net_loads $net] {expr {[is_diode [$iterm getInst]] ? $iterm : [continue]}}]
  foreach diode $diodes {
    lassign [pin_xy $diode] x y
    set best 0
    set best_d 1e18
    for {set k 0} {$k < [llength $groups]} {incr k} {
      foreach iterm [lindex $groups $k] {
        lassign [pin_xy $iterm] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $best_d} {
          set best_d $d
          set best $k
        }
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $diode]]
  }
  return $groups
}

# One round: split the nets over load_floor, step up the drivers of pins
# over the slew limit, legalise the new and resized cells, route the
# changed nets again with their antenna rounds, and extract. A net whose
# driver is still over load_floor after a round (its nearer group far from
# it, on r19 one driver with both its loads over 600 um away) is split
# again in the next round.
proc elec_round {round} {
  global block db load_floor sdc_load_limit segment_load chain_index back_dir \
    signal_split_cell clock_split_cell
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  # The router follows every change from here on.
  global_route -start_incremental

  # LOAD
  set split_nets [dict create]
  set first_buffer $chain_index
  set_max_capacitance $load_floor [current_design]
  set heavy_pins [violating_pins capacitance]
  set_max_capacitance $sdc_load_limit [current_design]
  puts "eco_elec: round $round: [dict size $heavy_pins] pins over $load_floor pF"
  dict for {name load} $heavy_pins {
    set driver [db_iterm $name]
    set net [$driver getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [dict exists $split_nets [$net getName]]
        || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$load <= $load_floor} {
      continue
    }
    set loads [lmap iterm [net_loads $net] {expr {[is_diode [$iterm getInst]] ? [continue] : $iterm}}]
    if {[llength $loads] == 0} {
      continue
    }
    dict set split_nets [$net getName] 1
    set driver_xy [pin_xy $driver]
    lassign $driver_xy dx dy
    set groups [expr {[llength $loads] < 2 ? [list $loads] : [two_groups $loads]}]
    if {[$net getSigType] eq "CLOCK"} {
      set groups [attach_diodes $net $groups]
      foreach group $groups {
        chain_group $net $group $clock_split_cell clk_esplit 2 $driver_xy
      }
      set moved [llength $loads]
      set count 2
    } else {
      set far 0
      set far_d -1.0
      for {set k 0} {$k < [llength $groups]} {incr k} {
        lassign [centre_of [lindex $groups $k]] cx cy
        set d [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$d > $far_d} {
          set far_d $d
          set far $k
        }
      }
      set moved [llength [lindex $groups $far]]
      set groups [attach_diodes $net $groups]
      set count [expr {max(2, int(ceil($load / $segment_load)))}]
      chain_group $net [lindex $groups $far] $signal_split_cell esplit $count $driver_xy
    }
    puts [format "eco_elec: %s net %s at %.3f pF, %d of %d loads behind %d buffers" \
      [string tolower [$net getSigType]] [$net getName] $load $moved [llength $loads] \
      [expr {[$net getSigType] eq "CLOCK" ? [llength $groups] : $count - 1}]]
  }
  puts "eco_elec: round $round: [dict size $split_nets] nets split, [expr {$chain_index - $first_buffer}] buffers"

  # SLEW
  set stepped 0
  foreach name [dict keys [violating_pins slew]] {
    set iterm [db_iterm $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [dict exists $split_nets [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set master [bigger_master [[$driver getMaster] getName]]
    dict set split_nets [$net getName] 1
    if {$master ne ""} {
      $driver swapMaster [$db findMaster $master]
      puts "eco_elec: slew at $name, driver [$driver getName] to $master"
      incr stepped
    }
  }
  puts "eco_elec: round $round: $stepped drivers stepped up for slew"

  # Only new and resized cells move in legalisation.
  set locked [list]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net with a new, resized or moved cell, and every net that lost
  # a diode, loses its wire and is routed again.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [dict keys $split_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_elec: round $round: $changed cells new, resized or moved, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file join $back_dir 7_2_elec_drc.rpt] -droute_end_iter 64 -verbose 1

  check_antennas
  for {set pass 0} {$pass < 3 && [ant::antenna_violation_count] > 0} {incr pass} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -output_drc [file join $back_dir 7_2_elec_drc.rpt] -droute_end_iter 64 -verbose 1
    check_antennas
  }
  connect_supplies
  write_db [file join $back_dir 7_2_elec.odb]

  # REPAIRED TIMING
  read_signoff_parasitics [file join $back_dir 7_2_elec.spef]
  report_corner_slack elec
  return [dict size $split_nets]
}

# Up to three rounds, while a pin is over load_floor on the extracted
# wires of the round before; the next round runs in a session of its own.
if {[elec_round $round] > 0} {
  set_max_capacitance $load_floor [current_design]
  set over [dict size [violating_pins capacitance]]
  set_max_capacitance $sdc_load_limit [current_design]
  lassign [electrical_violations "extracted wires after round $round"] slew load
  puts "eco_elec: round $round: $over pins over $load_floor pF, $load over the SDC's limit"
  if {$over > 0 && $round < 3} {
    exec env ELEC_ROUND=[expr {$round + 1}] openroad -no_init -exit -threads [sta::thread_count] \
      $elec_script >@ stdout 2>@ stderr
  }
}
