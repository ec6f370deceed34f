source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
set insertion_limit [dict create core_clk 3.0 iq_clk 2.7 apb_clk 2.7]
set skew_limit 0.5
set gate_limit 0.8
set gate_names {u_gate_lanes u_gate_peak u_gate_search u_gate_mgr}
set sram_clock_pins {A_CLK B_CLK CLK}
set leaf_limit 64                     ;# clock pins on one net, far above any leaf a tree builder leaves

proc result {ok figure {reason ""}} {
  if {$ok} {
    puts "PASS clock_tree $figure"
    exit 0
  }
  puts "FAIL clock_tree $figure $reason"
  exit 1
}

# DATABASE
if {![info exists ::env(CLOCK_DB)]} {
  result 0 - "no database given in CLOCK_DB"
}
set db_path $::env(CLOCK_DB)
if {![file exists $db_path]} {
  result 0 - "database $db_path is missing"
}
read_libraries
read_db $db_path
set ::clock_tree_built 1
read_sdc $func_sdc
source [file join $platform_dir setRC.tcl]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    result 0 - "SPEF $::env(CLOCK_SPEF) is missing"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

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
# SRAM clock pins are added from the macros as well, because a Liberty view
# without register groups leaves them out of all_registers.
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *lgcp* $cell]} {
    dict set sinks [get_full_name $pin] $pin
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
    dict set sinks [get_full_name $pin] $pin
    incr sram_count
  }
}
puts "clock_tree: [expr {[dict size $sinks] - $sram_count}] flop and $sram_count SRAM clock pins, parasitics from $parasitics"

# BUILT TREE
# Before the tree is built one net carries the clock from a port or a gate
# straight to thousands of sinks, which gives no meaningful arrival.
set widest 0
set widest_net ""
set seen [dict create]
dict for {name pin} $sinks {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1} {
    result 0 - "sink $name has no clock net"
  }
  set net_name [get_full_name $net]
  if {[dict exists $seen $net_name]} {
    continue
  }
  set fanout 0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[dict exists $sinks [get_full_name $load]]} {
      incr fanout
    }
  }
  dict set seen $net_name $fanout
  if {$fanout > $widest} {
    set widest $fanout
    set widest_net $net_name
  }
}
if {$widest > $leaf_limit} {
  result 0 - "no built tree, net $widest_net drives $widest clock pins"
}

# ARRIVALS BY CLOCK
# Both ends of the skew are late rising arrivals with the constraints' derate,
# which reads the skew about 5% high rather than mixing early and late paths.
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

set latest [dict create]
set earliest [dict create]
set count [dict create]
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {[llength $clocks] != 1} {
    result 0 - "sink $name is reached by [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  set time [arrival_of $pin]
  if {$time eq ""} {
    result 0 - "sink $name has no propagated clock arrival"
  }
  if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} {
    dict set latest $clock [list $time $name]
  }
  if {![dict exists $earliest $clock] || $time < [lindex [dict get $earliest $clock] 0]} {
    dict set earliest $clock [list $time $name]
  }
  dict incr count $clock
}

set ok 1
set figures [list]
set reasons [list]
dict for {clock limit} $insertion_limit {
  if {![dict exists $count $clock]} {
    result 0 - "clock $clock reaches no sink"
  }
  lassign [dict get $latest $clock] late late_pin
  lassign [dict get $earliest $clock] early early_pin
  set skew [expr {$late - $early}]
  puts [format "clock_tree: %s %d sinks, latest %.3f ns at %s, earliest %.3f ns at %s" \
    $clock [dict get $count $clock] $late $late_pin $early $early_pin]
  lappend figures [format "%s %.3f/%.3f" $clock $late $skew]
  if {$late > $limit} {
    set ok 0
    lappend reasons [format "%s insertion above %.1f" $clock $limit]
  }
  if {$skew > $skew_limit} {
    set ok 0
    lappend reasons [format "%s skew above %.1f" $clock $skew_limit]
  }
}

# REGION GATES
set worst_gate 0.0
foreach gate $gate_names {
  set found [list]
  foreach inst [$block getInsts] {
    if {[string match *${gate}* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    result 0 - "gate $gate matches [llength $found] sg13g2_slgcp_1 instances"
  }
  set pin [get_pins "[lindex $found 0]/CLK"]
  set clocks [lmap clock [get_property $pin clocks] {get_property $clock name}]
  if {$clocks ne "core_clk"} {
    result 0 - "gate $gate is clocked by {$clocks}"
  }
  set time [arrival_of $pin]
  if {$time eq ""} {
    result 0 - "gate $gate has no propagated clock arrival"
  }
  puts [format "clock_tree: %s clock pin at %.3f ns" $gate $time]
  set worst_gate [expr {max($worst_gate, $time)}]
  if {$time > $gate_limit} {
    set ok 0
    lappend reasons [format "%s at %.3f, above %.1f" $gate $time $gate_limit]
  }
}
lappend figures [format "gates %.3f ns (insertion/skew, %s)" $worst_gate $parasitics]

result $ok [join $figures ", "] [join $reasons ", "]
