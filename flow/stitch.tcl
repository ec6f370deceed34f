source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
read_stage 5_1_global

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc iterm_of {inst name} {
  return [$inst findITerm $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set clock_of [dict create]
foreach clock {iq_clk apb_clk core_clk} {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      dict set clock_of [$inst getName] $clock
    }
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
    puts "scan: [$inst getName] is reached by no clock"
    incr unclocked
  }
}
if {$unclocked > 0} {
  error "$unclocked scan flops have no clock"
}

# SYNCHRONISER FIRST STAGES
# A flop whose D pin is driven straight from a register of another clock, or
# from a tie cell, is the first stage of a synchroniser. It must never drive a
# scan output, because a chain ending there would sample a metastable value.
proc first_stage {inst} {
  global clock_of
  set net [[iterm_of $inst D] getNet]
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
    if {[dict exists $clock_of [$source getName]] &&
        [dict get $clock_of [$source getName]] ne [dict get $clock_of [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# CHAIN MEMBERS
set members [dict create]
foreach clock {iq_clk apb_clk core_clk} {
  dict set members $clock [list]
}
dict for {name clock} $clock_of {
  set inst [$block findInst $name]
  lassign [centre_of $inst] x y
  dict lappend members $clock [list $name $x $y]
}

set core_chains [lsearch -all $scan_chain_clocks core_clk]
set core_flops [lsort -integer -index 2 [dict get $members core_clk]]
set band_size [expr {int(ceil(double([llength $core_flops]) / [llength $core_chains]))}]
set chain_flops [dict create]
dict set chain_flops [lsearch $scan_chain_clocks iq_clk] [dict get $members iq_clk]
dict set chain_flops [lsearch $scan_chain_clocks apb_clk] [dict get $members apb_clk]
foreach chain $core_chains {
  set first [expr {[lsearch $core_chains $chain] * $band_size}]
  dict set chain_flops $chain [lrange $core_flops $first [expr {$first + $band_size - 1}]]
}

# ORDER BY LOCATION
# Each chain sweeps its band in an even number of strips, east and west in
# turn, so it starts and ends on the west edge beside the scan pins.
proc serpentine {flops strip_height} {
  global dbu
  if {[llength $flops] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set low [lindex $ys 0]
  set high [lindex $ys end]
  set strips [expr {max(2, 2 * int(round(double($high - $low) / $dbu / $strip_height / 2.0)))}]
  set pitch [expr {double($high - $low + 1) / $strips}]
  set order [list]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set row [list]
    foreach flop $flops {
      if {int(([lindex $flop 2] - $low) / $pitch) == $strip} {
        lappend row $flop
      }
    }
    set direction [expr {$strip % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $row]
  }
  return [lmap flop $order {lindex $flop 0}]
}

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [serpentine [dict get $chain_flops $chain] $scan_strip_height]
  if {[llength $order] == 0} {
    error "chain $chain has no flops"
  }

  # Move the last flop that is no synchroniser stage to the end.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [$block findInst [lindex $order $index]]
    set q_net [[iterm_of $inst Q] getNet]
    if {![first_stage $inst] && ($q_net eq "NULL" || [llength [$q_net getBTerms]] == 0)} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain has no flop that may end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach name $order {
    set inst [$block findInst $name]
    [iterm_of $inst SCE] connect $scan_enable
    [iterm_of $inst SCD] connect $previous
    set q [iterm_of $inst Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_${chain}_[llength [$block getNets]]"]
    }
    set previous [$q getNet]
  }

  # The scan output was tied low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $port disconnect
    odb::dbNet_destroy $old_net
  }
  $port connect $previous

  puts [format "scan: chain %d on %s, %d flops, from %s to %s" $chain \
    [lindex $scan_chain_clocks $chain] [llength $order] [lindex $order 0] [lindex $order end]]
}

write_db [file join $build_dir 5_2_stitch.odb]
