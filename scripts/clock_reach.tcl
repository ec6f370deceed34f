# Clock reach of the core_clk tree: each tap's trunk and leaf groups, their
# insertion at the slow corner against their sinks' Manhattan distance from
# the core_clk port. Run by scripts/clock_reach.sh on a routed database and
# sign-off's slow-corner SPEF. Prints one table line per tap ("reach: tap"),
# one line per trunk stage ("reach: stage") and the fitted figures
# ("reach: fit"); exits with status 1 where a figure cannot be read.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {REACH_DB REACH_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "reach: FAIL $name is not set or names no file"
    exit 1
  }
}
read_libraries
read_db $::env(REACH_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(REACH_SPEF)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc xy_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || $value > 1e6} {
    puts "reach: FAIL no arrival at [[$iterm getInst] getName]"
    exit 1
  }
  return $value
}

# PORT
set port [$block findBTerm core_clk]
if {$port eq "NULL"} {
  puts "reach: FAIL no core_clk port"
  exit 1
}
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
puts [format "reach: port core_clk at %.1f %.1f" $port_x $port_y]

proc manhattan {x y} {
  global port_x port_y
  return [expr {abs($x - $port_x) + abs($y - $port_y)}]
}

# SINKS BELOW A NET
# Buffers and delay cells are followed; every other clock load is a sink.
proc sinks_below {net} {
  set sinks [list]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next [list]
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_antenna* $master]} {
          continue
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          set out [[$inst findITerm X] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# TAPS OF core_clk
set taps [list]
foreach inst [$block getInsts] {
  if {[regexp {^clk_(free|lanes|peak|search|mgr)\d+_tap$} [$inst getName]]} {
    lappend taps $inst
  }
}
if {[llength $taps] == 0} {
  puts "reach: FAIL no core_clk taps"
  exit 1
}

# TRUNK STAGES
# Each chain's repeaters are clk_<tap>_trunk<k>. A stage is one repeater's
# input to the next one's (or the tap's) input: its delay against the
# Manhattan length between the two.
set stages [list]
set tap_rows [list]
foreach tap [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
  set name [$tap getName]
  set chain [list]
  for {set k 0} {[set repeater [$block findInst ${name}_trunk$k]] ne "NULL"} {incr k} {
    lappend chain [$repeater findITerm A]
  }
  if {[llength $chain] == 0} {
    puts "reach: FAIL tap $name has no trunk repeaters"
    exit 1
  }
  set points $chain
  lappend points [$tap findITerm A]
  set along 0.0
  for {set k 1} {$k < [llength $points]} {incr k} {
    lassign [xy_of [lindex $points [expr {$k - 1}]]] x0 y0
    lassign [xy_of [lindex $points $k]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set delay [expr {[arrival [lindex $points $k]] - [arrival [lindex $points [expr {$k - 1}]]]}]
    set along [expr {$along + $length}]
    # The last stage ends at the tap, which may sit behind trims: only
    # repeater-to-repeater stages enter the per-length fit.
    if {$k < [llength $points] - 1} {
      lappend stages [list $length $delay]
      puts [format "reach: stage %-18s %d %6.0f um %.3f ns" $name $k $length $delay]
    } else {
      set last_length $length
    }
  }
  set chain_start [arrival [lindex $chain 0]]
  set tap_arrival [arrival [$tap findITerm A]]
  set sinks [sinks_below [[$tap findITerm X] getNet]]
  set far 0.0
  set late 0.0
  set early 1e9
  foreach sink $sinks {
    lassign [xy_of $sink] sx sy
    set far [expr {max($far, [manhattan $sx $sy])}]
    set a [arrival $sink]
    set late [expr {max($late, $a)}]
    set early [expr {min($early, $a)}]
  }
  # Trim stages stand between the last repeater and the tap: count them
  # by walking back from the tap's input to the last repeater.
  set trims 0
  set last_repeater [[lindex $chain end] getInst]
  set net [[$tap findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $last_repeater} {
      break
    }
    incr trims
    set net [[$driver findITerm A] getNet]
  }
  set trunk_end [arrival [lindex $chain end]]
  lappend tap_rows [list $name [llength $sinks] $along $far $chain_start $trunk_end $last_length \
    $tap_arrival $trims $early $late]
}

# FIT
# Stage delay = fixed + per_mm * length, least squares over every
# repeater-to-repeater stage.
set n [llength $stages]
if {$n < 2} {
  puts "reach: FAIL fewer than two repeater-to-repeater stages"
  exit 1
}
set sx 0.0
set sy 0.0
set sxx 0.0
set sxy 0.0
foreach stage $stages {
  lassign $stage length delay
  set length [expr {$length / 1000.0}]
  set sx [expr {$sx + $length}]
  set sy [expr {$sy + $delay}]
  set sxx [expr {$sxx + $length * $length}]
  set sxy [expr {$sxy + $length * $delay}]
}
set per_mm [expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}]
set fixed [expr {($sy - $per_mm * $sx) / $n}]
set residual 0.0
foreach stage $stages {
  lassign $stage length delay
  set residual [expr {max($residual, abs($delay - $fixed - $per_mm * $length / 1000.0))}]
}
puts [format "reach: fit stage %.3f ns + %.3f ns per mm over %d stages, largest residual %.3f ns" $fixed $per_mm $n $residual]

# TAPS
# Untrimmed is the tap's latest sink with its trim stages taken out: the
# last repeater's arrival, one fitted stage to the tap, and the tap's own
# insertion to its latest sink.
set worst_untrimmed 0.0
set latest 0.0
foreach row $tap_rows {
  lassign $row name count along far start last last_length tap_arrival trims early late
  set below [expr {$late - $tap_arrival}]
  set untrimmed [expr {$last + $fixed + $per_mm * $last_length / 1000.0 + $below}]
  set worst_untrimmed [expr {max($worst_untrimmed, $untrimmed)}]
  set latest [expr {max($latest, $late)}]
  puts [format "reach: tap %-16s sinks %5d chain %5.0f far %5.0f start %.3f last %.3f tap %.3f trims %d below %.3f earliest %.3f latest %.3f untrimmed %.3f" \
    $name $count $along $far $start $last $tap_arrival $trims $below $early $late $untrimmed]
}
puts [format "reach: fit latest sink %.3f ns, latest untrimmed %.3f ns" $latest $worst_untrimmed]
