source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
set insertion_limit [dict create core_clk 3.0 iq_clk 2.7 apb_clk 2.7]
set window_limit [dict create core_clk 0.45 iq_clk 0.5 apb_clk 0.5]
set gate_limit 0.8
set gate_names {u_gate_lanes u_gate_peak u_gate_search u_gate_mgr}
set region_names {ungated lanes peak search mgr}
set sram_clock_pins {A_CLK B_CLK CLK}
set leaf_limit 64                     ;# clock pins on one net, far above any leaf a tree builder leaves
set corner_order {slow typ fast}

proc result {ok figure {reason ""}} {
  if {$ok} {
    puts "PASS clock_tree $figure"
    exit 0
  }
  puts "FAIL clock_tree $figure $reason"
  exit 1
}

# SESSION
# Each session is one step: the extraction, or the timing of one corner.
# The slow session comes last and reads the other corners' figures.
foreach name {CLOCK_STEP CLOCK_DB CLOCK_SPEF CLOCK_SOURCE CLOCK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result 0 - "$name is not set"
  }
}
set step $::env(CLOCK_STEP)
set db_path $::env(CLOCK_DB)
set spef_path $::env(CLOCK_SPEF)
set out_dir $::env(CLOCK_OUT)
set parasitics_source $::env(CLOCK_SOURCE)
if {![file exists $db_path]} {
  result 0 - "database $db_path is missing"
}

# EXTRACTION
# The cut resistances are set on the layers before extraction, exactly as
# sign-off sets them, so both read the same vias.
if {$step eq "extract"} {
  read_db $db_path
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
  write_spef $spef_path
  puts "clock_tree: parasitics written to $spef_path"
  exit 0
}

# LIBRARIES
# Only the session's own corner is loaded.
set corner_views {typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {$step eq "slow"} {
  set libs $slow_libs
} elseif {[dict exists $corner_views $step]} {
  lassign [dict get $corner_views $step] cell_view sram_view
  set libs [list [file join $platform_dir lib sg13g2_stdcell_$cell_view.lib]]
  foreach master $sram_masters {
    lappend libs [file join $sram_dir lib ${master}_$sram_view.lib]
  }
} else {
  result 0 - "unknown step $step"
}
foreach lib $libs {
  if {![file exists $lib]} {
    result 0 - "Liberty $lib is missing"
  }
  read_liberty $lib
}

# DATABASE AND PARASITICS
read_db $db_path
set ::clock_tree_built 1
read_sdc $func_sdc
if {![file exists $spef_path]} {
  result 0 - "SPEF $spef_path is missing"
}
read_spef $spef_path
set block [ord::get_db_block]

# PROPAGATED CLOCKS
foreach clock [dict keys $insertion_limit] {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    result 0 - "clock $clock is not defined"
  }
  if {![get_property [get_clocks $clock] is_propagated]} {
    result 0 - "clock $clock is not propagated"
  }
}

# SINKS
# Sinks are keyed by their names in the database, which escape the brackets
# that the timer's names leave bare. SRAM clock pins are added from the
# macros as well, because a Liberty view without register groups leaves them
# out of all_registers.
proc db_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *lgcp* $cell]} {
    dict set sinks [db_name $pin] $pin
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name $sram_clock_pins {
    if {[$inst findITerm $name] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/$name"]
    if {[llength $pin] != 1} {
      result 0 - "SRAM pin [$inst getName]/$name is not in the timing graph"
    }
    dict set sinks [db_name $pin] $pin
    incr sram_count
  }
}
puts "clock_tree: $step corner, [expr {[dict size $sinks] - $sram_count}] flop and $sram_count SRAM clock pins, parasitics from [file tail $spef_path]"

# TREE WALK
# Each clock is followed from its port through buffers, delay cells and
# region gates. A tree cell whose output drives nothing is a dummy load left
# by the tree builder, and antenna diodes are not counted as loads.
set sink_place [dict create]
set gate_place [dict create]
set region_cells [dict create]
set region_dummies [dict create]
set region_widest [dict create]
set other_loads [list]
set crowded_nets 0

proc walk_tree {clock} {
  global block sinks sink_place gate_place region_cells region_dummies region_widest other_loads crowded_nets
  set queue [list [list [[$block findBTerm $clock] getNet] ungated 0]]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net region level
    set key "$clock $region"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} {
        continue
      }
      incr loads
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $sinks $pin]} {
        dict set sink_place $pin [list $clock $region $level]
        continue
      }
      set output ""
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          set output $other
        }
      }
      if {$master eq "sg13g2_slgcp_1" && [regexp {u_gate_([a-z]+)} [$inst getName] -> gated]} {
        if {$output eq "" || [$output getNet] eq "NULL"} {
          result 0 - "gate [$inst getName] drives no clock net"
        }
        dict set gate_place [$inst getName] [list $clock $region $level $pin]
        dict update region_cells "$clock $gated" cells {
          dict incr cells $master
        }
        lappend queue [list [$output getNet] $gated [expr {$level + 1}]]
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master] && $output ne ""} {
        set out_net [$output getNet]
        set driven 0
        if {$out_net ne "NULL"} {
          foreach load [$out_net getITerms] {
            if {![$load isOutputSignal]} {
              incr driven
            }
          }
        }
        if {$driven == 0} {
          dict incr region_dummies $key
        } else {
          dict update region_cells $key cells {
            dict incr cells $master
          }
          lappend queue [list $out_net $region [expr {$level + 1}]]
        }
      } else {
        lappend other_loads $pin
      }
    }
    if {$loads > 8} {
      incr crowded_nets
    }
    if {![dict exists $region_widest $key] || $loads > [lindex [dict get $region_widest $key] 0]} {
      dict set region_widest $key [list $loads [$net getName]]
    }
  }
}

foreach clock [dict keys $insertion_limit] {
  walk_tree $clock
}
dict for {name pin} $sinks {
  if {![dict exists $sink_place $name]} {
    result 0 - "sink $name is not reached from a clock port"
  }
}
dict for {key widest} $region_widest {
  if {[lindex $widest 0] > $leaf_limit} {
    result 0 - "no built tree, net [lindex $widest 1] drives [lindex $widest 0] loads"
  }
}

# ARRIVALS
# Both ends of the window are late rising arrivals with the constraints'
# derate, which reads the window about 5% high rather than mixing early and
# late paths.
proc arrival_of {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  if {![string match "*(clock prop)*" [$path tag]]} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Rows are kept for each clock and region and for each clock as a whole.
set rows [dict create]
proc add_to_row {key name time slew level} {
  global rows
  if {![dict exists $rows $key]} {
    dict set rows $key [dict create sinks 0 earliest {1e9 -} latest {-1e9 -} slew {-1 -} levels {1000 0}]
  }
  set row [dict get $rows $key]
  if {$time ne ""} {
    dict incr row sinks
    if {$time < [lindex [dict get $row earliest] 0]} {
      dict set row earliest [list $time $name]
    }
    if {$time > [lindex [dict get $row latest] 0]} {
      dict set row latest [list $time $name]
    }
    lassign [dict get $row levels] low high
    dict set row levels [list [expr {min($low, $level)}] [expr {max($high, $level)}]]
  }
  if {$slew > [lindex [dict get $row slew] 0]} {
    dict set row slew [list $slew $name]
  }
  dict set rows $key $row
}

dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  lassign [dict get $sink_place $name] clock region level
  if {$clocks ne $clock} {
    result 0 - "sink $name below the $clock port is reached by {$clocks}"
  }
  set time [arrival_of $pin]
  if {$time eq ""} {
    result 0 - "sink $name has no propagated clock arrival"
  }
  set slew [get_property $pin slew_max]
  add_to_row "$clock $region" [get_full_name $pin] $time $slew $level
  add_to_row "$clock all" [get_full_name $pin] $time $slew $level
}

# REGION GATES
# A gate's clock pin counts towards the slew of the part that drives it,
# not towards its insertion.
set gates [dict create]
foreach gate $gate_names {
  set found [dict keys [dict filter $gate_place key *${gate}*]]
  if {[llength $found] != 1} {
    result 0 - "gate $gate matches [llength $found] sg13g2_slgcp_1 instances below core_clk"
  }
  lassign [dict get $gate_place [lindex $found 0]] clock region level name
  set pin [get_pins $name]
  set time [arrival_of $pin]
  if {$time eq ""} {
    result 0 - "gate $gate has no propagated clock arrival"
  }
  set slew [get_property $pin slew_max]
  dict set gates $gate [list $time $slew $level]
  add_to_row "$clock $region" [get_full_name $pin] "" $slew $level
  add_to_row "$clock all" [get_full_name $pin] "" $slew $level
}

# CORNER FIGURES
set data [open [file join $out_dir clock_tree_$step.data] w]
puts $data [list set corner_rows($step) $rows]
puts $data [list set corner_gates($step) $gates]
close $data
if {$step ne "slow"} {
  puts "clock_tree: $step figures written"
  exit 0
}
set corner_rows(slow) $rows
set corner_gates(slow) $gates
foreach corner $corner_order {
  set path [file join $out_dir clock_tree_$corner.data]
  if {![file exists $path]} {
    result 0 - "no figures from the $corner corner"
  }
  source $path
}

# JUDGEMENT
# Clock-pin slew and clock-net fanout are judged by sign-off's timing check,
# so they are only reported here.
set items [list]
set ok 1
set figures [list]
set reasons [list]
proc judge {name value limit} {
  global items ok reasons
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  lappend items [format "%s %s %.3f ns, limit %.2f" $verdict $name $value $limit]
  if {$verdict eq "FAIL"} {
    set ok 0
    lappend reasons "$name above $limit"
  }
}
dict for {clock limit} $insertion_limit {
  set row [dict get $corner_rows(slow) "$clock all"]
  set late [lindex [dict get $row latest] 0]
  set window [expr {$late - [lindex [dict get $row earliest] 0]}]
  judge "$clock insertion" $late $limit
  judge "$clock window" $window [dict get $window_limit $clock]
  lappend figures [format "%s %.3f/%.3f" $clock $late $window]
}
set worst_gate 0.0
foreach gate $gate_names {
  set time [lindex [dict get $corner_gates(slow) $gate] 0]
  judge "$gate clock pin" $time $gate_limit
  set worst_gate [expr {max($worst_gate, $time)}]
}
lappend figures [format "gates %.3f ns (insertion/window at slow, parasitics from %s)" $worst_gate $parasitics_source]

# REPORT
set summary [list]
# Paths in the report are given from the project's root
set db_shown [string map [list "[pwd]/" ""] $db_path]
lappend summary "Clock tree of $db_shown, parasitics from $parasitics_source, capacitance scaled for each corner"
lappend summary ""
lappend summary "Arrivals (ns) at the slow corner, clock-pin slew (ps) at the typical corner."
lappend summary "Levels count the cells from the port to a sink, the region gate included."
lappend summary "Slew and loads (the most on one clock net) are reported here and judged by sign-off."
lappend summary ""
lappend summary [format "%-9s %-8s %6s %9s %7s %7s %7s %8s %5s %6s" clock region sinks earliest latest window levels buffers slew loads]
set details [list]
foreach clock [dict keys $insertion_limit] {
  foreach region [concat $region_names all] {
    set key "$clock $region"
    if {![dict exists $corner_rows(slow) $key] || ($clock ne "core_clk" && $region ne "all")} {
      continue
    }
    set row [dict get $corner_rows(slow) $key]
    set typical [dict get $corner_rows(typ) $key]
    lassign [dict get $row earliest] early early_pin
    lassign [dict get $row latest] late late_pin
    lassign [dict get $typical slew] slew slew_pin
    set buffers 0
    set widest {0 -}
    set cells [list]
    set dummies 0
    dict for {cell_key cell_counts} $region_cells {
      if {$cell_key eq $key || ($region eq "all" && [lindex $cell_key 0] eq $clock)} {
        dict for {master count} $cell_counts {
          if {$master ne "sg13g2_slgcp_1"} {
            incr buffers $count
          }
          lappend cells $master $count
        }
      }
    }
    dict for {widest_key region_widest_entry} $region_widest {
      if {$widest_key eq $key || ($region eq "all" && [lindex $widest_key 0] eq $clock)} {
        if {[lindex $region_widest_entry 0] > [lindex $widest 0]} {
          set widest $region_widest_entry
        }
      }
    }
    dict for {dummy_key count} $region_dummies {
      if {$dummy_key eq $key || ($region eq "all" && [lindex $dummy_key 0] eq $clock)} {
        incr dummies $count
      }
    }
    lappend summary [format "%-9s %-8s %6d %9.3f %7.3f %7.3f %7s %8d %5.0f %6d" $clock $region \
      [dict get $row sinks] $early $late [expr {$late - $early}] [join [dict get $row levels] -] \
      $buffers [expr {$slew * 1000.0}] [lindex $widest 0]]
    if {$region eq "all" && $clock eq "core_clk"} {
      continue
    }
    set merged [dict create]
    foreach {master count} $cells {
      dict incr merged $master $count
    }
    set cell_text [join [lmap {master count} [lsort -stride 2 -index 0 $merged] {string cat "$master x$count"}] ", "]
    lappend details "$clock $region" \
      "  earliest  [format %.3f $early] ns at $early_pin" \
      "  latest    [format %.3f $late] ns at $late_pin" \
      "  slew      [format %.0f [expr {$slew * 1000.0}]] ps at $slew_pin (typical)" \
      "  widest    [join $widest { loads on }]" \
      "  cells     $cell_text, $dummies dummy loads"
  }
}
lappend summary "" [format "%-14s %10s %10s %10s %10s %7s" gate slow typical fast "slew (ps)" levels]
foreach gate $gate_names {
  lassign [dict get $corner_gates(slow) $gate] time_slow - level
  lassign [dict get $corner_gates(typ) $gate] time_typ slew
  lassign [dict get $corner_gates(fast) $gate] time_fast
  lappend summary [format "%-14s %10.3f %10.3f %10.3f %10.0f %7d" $gate $time_slow $time_typ $time_fast [expr {$slew * 1000.0}] $level]
}
lappend summary "" {*}$items

set corners [list [format "%-9s %-6s %9s %7s %7s" clock corner earliest latest window]]
foreach clock [dict keys $insertion_limit] {
  foreach corner $corner_order {
    set row [dict get $corner_rows($corner) "$clock all"]
    set early [lindex [dict get $row earliest] 0]
    set late [lindex [dict get $row latest] 0]
    lappend corners [format "%-9s %-6s %9.3f %7.3f %7.3f" $clock $corner $early $late [expr {$late - $early}]]
  }
}

set report [open [file join $out_dir clock_tree.rpt] w]
puts $report [join $summary \n]
puts $report "\nCORNERS (ns)\n[join $corners \n]"
puts $report "\nREGIONS\n[join $details \n]"
puts $report "\nNETS\n$crowded_nets clock nets drive more than 8 loads."
puts $report "[llength $other_loads] loads on clock nets are neither sinks nor tree cells[expr {[llength $other_loads] > 0 ? ": [join [lrange $other_loads 0 9] {, }]" : "."}]"
close $report
set excerpt [open [file join $out_dir clock_tree_excerpt.txt] w]
puts $excerpt [join $summary \n]
close $excerpt

foreach item $items {
  puts "clock_tree: $item"
}
result $ok [join $figures ", "] [join $reasons ", "]
