# NETLIST HELPERS
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Antenna diodes that repair puts on clock nets are loads, not sinks.
proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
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
        } elseif {![string match sg13g2_inv_* [[$inst getMaster] getName]] && ![is_diode $inst]} {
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

# TRIM
# Trims are sg13g2_buf_4 stages in front of early taps (and the iq and apb
# roots), each about trim_delay at the slow corner. A trim that
# legalisation moves away from its tap must drive the wire back to it, so
# the stronger of the small buffers is used.
set trim_delay 0.12                     ;# ns
proc insert_trim {input offset prefix} {
  global block
  set index 0
  while {[$block findInst $prefix$index] ne "NULL"} {
    incr index
  }
  set feed [$input getNet]
  lassign [pin_xy $input] x y
  set trim [create_placed sg13g2_buf_4 $prefix$index $x [expr {$y + $offset}]]
  set trimmed [odb::dbNet_create $block $prefix${index}_net]
  $trimmed setSigType CLOCK
  $input disconnect
  [$trim findITerm A] connect $feed
  [$trim findITerm X] connect $trimmed
  $input connect $trimmed
}

proc clock_of {region} {
  expr {$region in {iq_clk apb_clk} ? $region : "core_clk"}
}

# One pass aligns the latest sink of every tap of a clock with the latest
# of all, and returns the latest sink of each clock as it was read.
proc trim_taps {taps prefix} {
  global block trim_delay
  set latest [dict create]
  set targets [dict create]
  dict for {name region} $taps {
    set tap [$block findInst $name]
    lassign [arrival_range [tree_sinks [[$tap findITerm X] getNet]]] low high
    dict set latest $name $high
    set clock [clock_of $region]
    if {![dict exists $targets $clock] || [dict get $targets $clock] < $high} {
      dict set targets $clock $high
    }
  }
  set added 0
  dict for {name region} $taps {
    set shortfall [expr {[dict get $targets [clock_of $region]] - [dict get $latest $name]}]
    set tap [$block findInst $name]
    while {$shortfall >= 0.6 * $trim_delay} {
      insert_trim [$tap findITerm A] 4.0 $prefix
      set shortfall [expr {$shortfall - $trim_delay}]
      incr added
    }
  }
  puts [format "trim: targets %s, %d buffers added" $targets $added]
  return [list $targets $added]
}

# In shift mode one test clock drives all three ports, and the Gray pointers
# cross from iq_clk into core_clk. The iq and apb trees are therefore
# delayed at their roots until their latest sink comes within trim_delay of
# the latest core_clk sink, but never past the 2.7 ns that they are allowed.
proc delay_roots {targets prefix} {
  global block trim_delay
  set core_latest [dict get $targets core_clk]
  foreach clock {iq_clk apb_clk} {
    foreach inst [$block getInsts] {
      if {[string match clk_${clock}_root_* [$inst getName]]} {
        set root $inst
      }
    }
    set shortfall [expr {min($core_latest, 2.6) - [dict get $targets $clock]}]
    set added 0
    lassign [pin_xy [$root findITerm A]] x y
    while {$shortfall >= 0.6 * $trim_delay} {
      insert_trim [$root findITerm A] [expr {$y > 1000.0 ? -4.0 : 4.0}] $prefix
      set shortfall [expr {$shortfall - $trim_delay}]
      incr added
    }
    puts "trim: $clock root delayed by $added buffers"
  }
}

# Taps by name, with their regions, as the tree stage made them.
proc find_taps {} {
  global block
  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(.*[a-z_])[0-9]+_tap$} [$inst getName] -> region]} {
      dict set taps [$inst getName] $region
    }
  }
  return $taps
}
