source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
# Both corners stay loaded from here on, because the bank inputs need more
# hold at the slow corner than at the fast one.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set fast_libs [list [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  lappend fast_libs [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db [file join $back_dir 5_3_place.odb]
set ::test_ports_free 1
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [expr {double([$core yMin]) / $dbu}]

# NETLIST HELPERS
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc net_loads {net} {
  set loads [list]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# insert_buffer appends a number to the names it is given.
proc inserted {prefix} {
  global block
  return [$block findInst [get_full_name [get_cells ${prefix}*]]]
}

# A net never takes its driver's name, since a Verilog module cannot declare
# both, so the nets made below end in _net.
proc create_placed {master_name name x y} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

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

# The tree builder moves a gate towards the centre of its sinks unless the
# gate is fixed, so the root cells are legalised and then made firm.
detailed_placement
set root_cells [concat $root_buffer [dict values $region_drivers] \
  [lmap region {lanes peak search mgr} {$block findInst u_gate_$region.u_cell}]]
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  lassign [pin_xy [lindex [$inst getITerms] 0]] x y
  puts "root: [$inst getName] at [format %.1f $x] [format %.1f $y], [format %.1f [expr {abs($x - $port_x) + $y}]] um from the port"
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree and
# hung back on the register tree below.
set sram_clock_pins [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach port {A B} {
    set iterm [$inst findITerm ${port}_CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
      continue
    }
    dict set sram_clock_pins [pin_name $iterm] [$net getName]
    $iterm disconnect
  }
}

# TAPS
# Some registers of every region lie far from the rest, and one H-tree over
# the whole die then joins leaves to clusters up to 2 mm away. Each region's
# registers are therefore split into compact groups of about 700 (k-means on
# their positions), and each group gets a tap buffer at its centre and a tree
# of its own.
set tap_group_size 700

# TRUNKS
# Each tap gets a chain of its own from the region driver: one repeater beside
# the driver, then one every trunk_step along an L-shaped path, first north
# and then east or west. A shared star of long wires on one driver (as the
# tree builder's wire repair left it) cost 0.3 ns a stage and up to 1.8 ns to
# the farthest tap; a chain with one short load a stage is faster and the same
# for every tap.
set trunk_step 400.0                    ;# um between trunk repeaters
proc build_trunk {net name tx ty} {
  global trunk_step block
  set driver [net_driver $net]
  lassign [pin_xy [$driver findITerm X]] x y
  set points [list [list $x [expr {$y + 12.0}]]]
  set rise [expr {$ty - $y}]
  set run [expr {$tx - $x}]
  set length [expr {abs($rise) + abs($run)}]
  for {set d $trunk_step} {$d < $length - 0.5 * $trunk_step} {set d [expr {$d + $trunk_step}]} {
    if {$d <= abs($rise)} {
      lappend points [list $x [expr {$y + ($rise < 0 ? -$d : $d)}]]
    } else {
      set along [expr {$d - abs($rise)}]
      lappend points [list [expr {$x + ($run < 0 ? -$along : $along)}] $ty]
    }
  }
  set feed $net
  set index 0
  foreach point $points {
    lassign $point px py
    set repeater [create_placed sg13g2_buf_16 ${name}_$index $px $py]
    set out [odb::dbNet_create $block ${name}_${index}_net]
    $out setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm X] connect $out
    set feed $out
    incr index
  }
  puts [format "trunk: %s %d repeaters over %.0f um" $name $index $length]
  return $feed
}
proc split_into_taps {net tag} {
  global tap_group_size block
  set sinks [list]
  foreach iterm [net_loads $net] {
    lappend sinks [list $iterm {*}[pin_xy $iterm]]
  }
  set count [expr {max(1, min(8, ([llength $sinks] + $tap_group_size - 1) / $tap_group_size))}]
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
  set tap_nets [list]
  for {set group 0} {$group < $count} {incr group} {
    set group_sinks [lindex $members $group]
    if {[llength $group_sinks] == 0} {
      continue
    }
    lassign [lindex $centres $group] cx cy
    set tap [create_placed sg13g2_buf_16 clk_${tag}_tap$group $cx $cy]
    set tap_net [odb::dbNet_create $block clk_${tag}_tap${group}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [build_trunk $net clk_${tag}_trunk$group $cx $cy]
    foreach sink $group_sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap_net
    }
    [$tap findITerm X] connect $tap_net
    puts [format "tap: %s %d sinks at %.0f %.0f" [$tap getName] [llength $group_sinks] $cx $cy]
    lappend tap_nets [$tap_net getName]
  }
  return $tap_nets
}

set core_trees [dict create]
dict for {region driver} $region_drivers {
  foreach tap_net [split_into_taps [[$driver findITerm X] getNet] $region] {
    dict set core_trees $tap_net $region
  }
}
# Trunk repeaters that fell on an SRAM move to the nearest free row.
detailed_placement -max_displacement {2000 400}

# TREES
# Clock wires are estimated with the platform's correlated clock figures. An
# estimate on Metal4 alone (a quarter of the resistance) balanced r08 to
# 0.32 ns at placement, and its routed clock then spread over 1.45 ns and
# came up to 1.2 ns later. The trunks are built above, so the trees below the
# taps are compact. The wide nets that 800 um between buffers leaves (a root
# buffer with up to 34 loads, against the cell library's fanout limit of 8)
# are split further down.
set tree_buffer_distance 800.0          ;# um between buffers inside a tap's tree
set tree_wire_limit 800.0               ;# um, longest clock wire left unbuffered
set tree_nets [concat [dict keys $core_trees] iq_clk apb_clk]
clock_tree_synthesis -clk_nets $tree_nets -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers $tree_buffer_distance -apply_ndr none

# Any clock wire still longer than the limit gets repeaters.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $tree_wire_limit

# A few tree buffers land deep inside the bank rows, further from a free row
# than the legaliser looks by default.
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement

# SRAM CLOCK LEAVES
# Each SRAM clock pin joins its read registers under one parent buffer, one
# level above the leaves, at the same depth as the rest of the tree.
proc data_registers {inst ports bus} {
  set registers [dict create]
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [string match *BIST* $name]} {
      continue
    }
    if {![regexp "^([join $ports |])_${bus}" $name]} {
      continue
    }
    set net [$iterm getNet]
    set neighbours [list]
    if {[$iterm isOutputSignal]} {
      foreach load [net_loads $net] {
        lappend neighbours [$load getInst]
      }
    } else {
      set driver [net_driver $net]
      if {$driver ne ""} {
        lappend neighbours $driver
      }
    }
    foreach other $neighbours {
      if {[is_register $other]} {
        dict set registers [$other getName] $other
      } elseif {[is_buffer $other]} {
        set through [expr {[$iterm isOutputSignal] ? [[$other findITerm X] getNet] : [[$other findITerm A] getNet]}]
        if {$through eq "NULL"} {
          continue
        }
        set candidates [expr {[$iterm isOutputSignal] ? [lmap load [net_loads $through] {$load getInst}] : [list [net_driver $through]]}]
        foreach candidate $candidates {
          if {$candidate ne "" && [is_register $candidate]} {
            dict set registers [$candidate getName] $candidate
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc remove_empty_buffers {insts} {
  global block
  while {[llength $insts] > 0} {
    set next [list]
    foreach inst $insts {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL" && [llength [net_loads $out]] > 0} {
        continue
      }
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      if {$in ne "NULL" && [llength [net_loads $in]] == 0} {
        set driver [net_driver $in]
        if {$driver ne "" && [is_buffer $driver]} {
          lappend next $driver
        }
      }
    }
    set insts $next
  }
}

proc hang_sram_clock {inst clock_pins ports tag} {
  global block
  set registers [data_registers $inst $ports DOUT]
  foreach bus {DIN ADDR} {
    if {[llength $registers] == 0} {
      set registers [data_registers $inst $ports $bus]
    }
  }
  if {[llength $registers] == 0} {
    error "no data registers at [$inst getName]"
  }

  # One parent takes at most 64 sinks, so a wide RAM keeps only the read
  # registers nearest its clock pin.
  set room [expr {64 - [llength $clock_pins]}]
  if {[llength $registers] > $room} {
    lassign [pin_xy [$inst findITerm [lindex $clock_pins 0]]] pin_x pin_y
    set ranked [list]
    foreach register $registers {
      lassign [pin_xy [$register findITerm CLK]] x y
      lappend ranked [list $register [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
    set registers [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$room - 1}]] {lindex $entry 0}]
  }

  # Leaves and parents of the registers as the tree builder left them
  set leaf_count [dict create]
  foreach register $registers {
    set leaf [net_driver [[$register findITerm CLK] getNet]]
    dict incr leaf_count [$leaf getName]
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_count] 0]
  set leaf [$block findInst $leaf_name]
  set leaf_master [[$leaf getMaster] getName]
  set parent [net_driver [[$leaf findITerm A] getNet]]
  if {$parent ne "" && [is_buffer $parent]} {
    set feed [[$parent findITerm A] getNet]
    set parent_master [[$parent getMaster] getName]
  } else {
    set feed [[$leaf findITerm A] getNet]
    set parent_master $leaf_master
  }

  # Sinks in order along the pin edge, eight to a leaf
  set sinks [list]
  foreach register $registers {
    set iterm [$register findITerm CLK]
    lappend sinks [list $iterm {*}[pin_xy $iterm]]
  }
  foreach pin $clock_pins {
    set iterm [$inst findITerm $pin]
    lappend sinks [list $iterm {*}[pin_xy $iterm]]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]

  set old_leaves [list]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[$iterm getNet] ne "NULL"} {
      set driver [net_driver [$iterm getNet]]
      if {$driver ne "" && [is_buffer $driver] && [lsearch $old_leaves $driver] < 0} {
        lappend old_leaves $driver
      }
      $iterm disconnect
    }
  }

  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set new_parent [create_placed $parent_master clk_${tag}_parent $centre_x $centre_y]
  set parent_net [odb::dbNet_create $block clk_${tag}_parent_net]
  $parent_net setSigType CLOCK
  [$new_parent findITerm A] connect $feed
  [$new_parent findITerm X] connect $parent_net

  set group_count [expr {([llength $sinks] + 7) / 8}]
  set group_size [expr {([llength $sinks] + $group_count - 1) / $group_count}]
  for {set group 0} {$group < $group_count} {incr group} {
    set members [lrange $sinks [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set gx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set gy [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    set leaf [create_placed $leaf_master clk_${tag}_leaf$group $gx $gy]
    set net [odb::dbNet_create $block clk_${tag}_leaf${group}_net]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $parent_net
    [$leaf findITerm X] connect $net
    foreach member $members {
      [lindex $member 0] connect $net
    }
  }
  remove_empty_buffers $old_leaves
  puts "tree: [$inst getName] $clock_pins with [llength $registers] registers under clk_${tag}_parent, [llength [net_loads $feed]] loads on [$feed getName]"
}

set sram_index 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $sram_masters $master] < 0} {
    continue
  }
  set groups [dict create]
  foreach port {A B} {
    set pin "[$inst getName]/${port}_CLK"
    if {[dict exists $sram_clock_pins $pin]} {
      dict lappend groups [dict get $sram_clock_pins $pin] $port
    }
  }
  dict for {net ports} $groups {
    # A clock pin whose port only writes (the sample RAM's iq side) goes with
    # the registers that drive its inputs.
    hang_sram_clock $inst [lmap port $ports {string cat $port _CLK}] $ports sram$sram_index
    incr sram_index
  }
}

# LATENCY HELPERS
proc tree_sinks {net} {
  set sinks [list]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next [list]
    foreach current $nets {
      foreach iterm [net_loads $current] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } elseif {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
          lappend sinks [pin_name $iterm]
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
  }
  return [list $low $high [expr {$sum / max(1, [llength $pins])}]]
}

proc report_tree {label pins} {
  lassign [arrival_range $pins] low high mean
  puts [format "latency: %-8s sinks %5d  min %.3f  max %.3f  mean %.3f  spread %.3f" $label [llength $pins] $low $high $mean [expr {$high - $low}]]
}

# FANOUT AND MIXED NETS
# The cell library's fanout limit of 8 holds on clock nets too. A tree net
# that drives more loads is split behind new buffers of eight loads each.
# Sinks that share a net with buffers of a deeper level come a stage early
# and cannot take delay cells of their own, so they move behind a buffer.
set split_index 0
proc place_group_buffer {net loads} {
  global split_index block
  set xs [lmap iterm $loads {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $loads {lindex [pin_xy $iterm] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [create_placed sg13g2_buf_8 clk_split$split_index $x $y]
  set out [odb::dbNet_create $block clk_split${split_index}_net]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  incr split_index
}

# Loads are halved along the longer side of their box until each group holds
# at most size, so every group stays compact. Groups made by x alone spanned
# a tap's whole height and read 0.43 pF at global route.
proc compact_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set points [lmap iterm $loads {list $iterm {*}[pin_xy $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set split [expr {(($groups + 1) / 2) * [llength $loads] / $groups}]
  set first [lmap point [lrange $sorted 0 [expr {$split - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $sorted $split end] {lindex $point 0}]
  return [concat [compact_groups $first $size] [compact_groups $second $size]]
}

proc tidy_tree {roots} {
  global block
  set split 0
  set mixed 0
  set nets $roots
  while {[llength $nets] > 0} {
    set next [list]
    foreach net $nets {
      set buffers [list]
      set sinks [list]
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend buffers $iterm
            lappend next $out
          } else {
            lappend sinks $iterm
          }
        } else {
          lappend sinks $iterm
        }
      }
      set real_sinks [lsearch -all -inline -not -glob [lmap iterm $sinks {pin_name $iterm}] clkload*]
      if {[llength $buffers] > 0 && [llength $real_sinks] > 0} {
        foreach group [compact_groups $sinks 8] {
          place_group_buffer $net $group
          incr mixed
        }
      }
      while {[llength [net_loads $net]] > 8} {
        foreach group [compact_groups [net_loads $net] 8] {
          place_group_buffer $net $group
        }
        incr split
      }
    }
    set nets $next
  }
  puts "tidy: $split nets split, $mixed sink groups moved off mixed nets"
}

set tidy_roots [lmap name [concat [dict keys $core_trees] iq_clk apb_clk] {$block findNet $name}]
tidy_tree $tidy_roots
detailed_placement -max_displacement {2000 400}

# BALANCING
# The taps' trees are built apart, so their latest sinks are brought
# together with delay cells in front of each tap. Aligning the midpoints
# instead pushed the latest sink of a wide tap 0.6 ns past the latest before
# balancing.
# Delays as read in front of a tap's sg13g2_buf_16 at the slow corner; a
# cell is added only while it fits the shortfall, so a pass falls short and
# the next fills the rest (lower figures overshot the target by 0.13 ns).
set delay_cells {sg13g2_dlygate4sd3_1 0.72 sg13g2_dlygate4sd1_1 0.36 sg13g2_buf_2 0.12}

proc tree_latest {net} {
  lassign [arrival_range [tree_sinks $net]] low high
  return $high
}

proc pick_delay_cell {shortfall} {
  global delay_cells
  foreach {cell delay} $delay_cells {
    if {$delay <= $shortfall} {
      return $cell
    }
  }
  return ""
}

estimate_parasitics -placement
set target -1e9
foreach net [dict keys $core_trees] {
  report_tree $net [tree_sinks [$block findNet $net]]
  set target [expr {max($target, [tree_latest [$block findNet $net]])}]
}
puts [format "balance: target latest sink %.3f ns" $target]

# Three passes, each correcting the one before, because a timing update
# after every cell is too slow at this size.
set delay_index 0
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {net_name region} $core_trees {
    set net [$block findNet $net_name]
    set tap [net_driver $net]
    set shortfall [expr {$target - [tree_latest $net]}]
    while {[set cell [pick_delay_cell $shortfall]] ne ""} {
      set tap_input [$tap findITerm A]
      set feed [$tap_input getNet]
      lassign [pin_xy $tap_input] x y
      set delay [create_placed $cell clk_delay$delay_index $x [expr {$y + 4.0}]]
      set delayed [odb::dbNet_create $block clk_delay${delay_index}_net]
      $delayed setSigType CLOCK
      $tap_input disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm X] connect $delayed
      $tap_input connect $delayed
      set shortfall [expr {$shortfall - [dict get $delay_cells $cell]}]
      incr delay_index
    }
  }
  estimate_parasitics -placement
}

# LEAF BALANCING
# Within one tap the tree builder leaves up to 0.8 ns between its leaves,
# more than the whole window allows. Every leaf buffer whose sinks all come
# early gets delay cells in front of it, until its earliest sink lies within
# leaf_window of the latest sink of core_clk. The estimates are on the slow
# side, so a pass falls short rather than overshoots, and the next pass
# fills the rest.
# A leaf is left alone when it lacks less than the smallest cell's 0.10 ns,
# so the window comes out up to 0.10 ns wider than leaf_window.
set leaf_window 0.24                    ;# ns
set leaf_delay_cells {sg13g2_dlygate4sd3_1 0.80 sg13g2_dlygate4sd1_1 0.42 sg13g2_buf_2 0.14 sg13g2_buf_1 0.10}

proc leaf_nets {} {
  global core_trees block
  set leaves [dict create]
  set nets [list]
  foreach name [dict keys $core_trees] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  while {[llength $nets] > 0} {
    set next [list]
    foreach net $nets {
      set sinks [list]
      set buffered 0
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst] || [string match sg13g2_dlygate* $master]} {
          # Dummy loads (clkload*) drive nothing and do not count.
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
            set buffered 1
          }
        } else {
          lappend sinks [pin_name $iterm]
        }
      }
      if {[llength $sinks] > 0 && !$buffered} {
        dict set leaves [$net getName] $sinks
      }
    }
    set nets $next
  }
  return $leaves
}

proc pick_leaf_cell {shortfall} {
  global leaf_delay_cells
  foreach {cell delay} $leaf_delay_cells {
    if {$delay <= $shortfall} {
      return [list $cell $delay]
    }
  }
  return ""
}

set leaf_index 0
for {set pass 0} {$pass < 4} {incr pass} {
  set leaves [leaf_nets]
  set earliest [dict create]
  set latest -1e9
  dict for {net pins} $leaves {
    lassign [arrival_range $pins] low high
    dict set earliest $net $low
    set latest [expr {max($latest, $high)}]
  }
  set floor [expr {$latest - $leaf_window}]
  set added 0
  dict for {net low} $earliest {
    set shortfall [expr {$floor - $low}]
    set leaf [net_driver [$block findNet $net]]
    if {$leaf eq "" || $shortfall < 0.10} {
      continue
    }
    while {[set choice [pick_leaf_cell $shortfall]] ne ""} {
      lassign $choice cell delay
      set leaf_input [$leaf findITerm A]
      set feed [$leaf_input getNet]
      lassign [pin_xy $leaf_input] x y
      set delay_inst [create_placed $cell clk_leaf_delay$leaf_index $x $y]
      set delayed [odb::dbNet_create $block clk_leaf_delay${leaf_index}_net]
      $delayed setSigType CLOCK
      $leaf_input disconnect
      [$delay_inst findITerm A] connect $feed
      [$delay_inst findITerm X] connect $delayed
      $leaf_input connect $delayed
      set shortfall [expr {$shortfall - $delay}]
      incr leaf_index
      incr added
    }
  }
  puts [format "balance: leaf pass %d, latest sink %.3f ns, %d delay cells added" $pass $latest $added]
  detailed_placement -max_displacement {2000 400}
  estimate_parasitics -placement
}

# TREE REPORT
proc report_clock_trees {} {
  global core_trees block
  set regions [dict create]
  dict for {net region} $core_trees {
    dict lappend regions $region {*}[tree_sinks [$block findNet $net]]
  }
  set all_core [list]
  dict for {region pins} $regions {
    report_tree $region $pins
    lappend all_core {*}$pins
  }
  report_tree core_clk $all_core
  foreach clock {iq_clk apb_clk} {
    report_tree $clock [tree_sinks [$block findNet $clock]]
  }
  foreach region {lanes peak search mgr} {
    puts [format "latency: gate %-6s %.3f" $region [get_property [get_pins u_gate_$region.u_cell/CLK] arrival_max_rise]]
  }
}

proc report_corner_slack {stage} {
  foreach corner {slow fast} {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
      puts "$stage: $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack"
    }
  }
  report_tns -digits 3
}

report_clock_trees
report_corner_slack tree
write_db [file join $back_dir 6_1_tree.odb]
