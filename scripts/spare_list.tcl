source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {SPARE_DB SPARE_LIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spares - $name is not set"
    exit 1
  }
}
if {![file exists $::env(SPARE_DB)]} {
  puts "FAIL spares - database $::env(SPARE_DB) is missing"
  exit 1
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures 0

proc report {ok message} {
  global failures
  if {$ok} {
    puts "PASS spares $message"
  } else {
    puts "FAIL spares $message"
    incr failures
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driven {net} {
  return [expr {[driver_of $net] ne "" || [llength [$net getBTerms]] > 0}]
}

# SPARES
set spares [list]
set ties [list]
set logic [list]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^spare_g(\d+)_(.+)$} [$inst getName] -> group kind]} {
    if {[string match tie_* $kind]} {
      lappend ties $inst
    } else {
      lappend spares [list $inst [scan $group %d]]
    }
  } else {
    lappend logic $inst
  }
}
report [expr {[llength $spares] > 0}] "[llength $spares] spare cells and [llength $ties] tie cells found"
if {[llength $spares] == 0} {
  exit 1
}

# CONNECTIONS
# A free spare has every input on a spare tie net, no load on its output,
# and dont_touch on every gate. A spare that an ECO put to use drives a
# load, and then needs at least one input off its tie (a gate on ties alone
# drives a constant). A spare with an input off its tie and no load is an
# unfinished change. A flop's clock pin is on a driven net and it is no
# part of a scan chain. That the clock reaches it is judged by the
# clock-tree check, which counts every flop.
set used [dict create]
set constant 0
set unfinished 0
set touchable 0
set unclocked 0
set chained 0
set flops 0
foreach entry $spares {
  lassign $entry inst group
  set master [[$inst getMaster] getName]
  set flop [string match sg13g2_df* $master]
  if {$flop} {
    incr flops
  } elseif {![$inst isDoNotTouch]} {
    incr touchable
    puts "spares: [$inst getName] is not dont_touch"
  }
  set loads 0
  set off_tie 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr loads
      }
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      if {$net eq "NULL" || ![driven $net]} {
        incr unclocked
        puts "spares: [$inst getName]/CLK is on no driven net"
      }
      continue
    }
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![string match spare_g*_tie_* [$driver getName]]} {
      incr off_tie
      if {$net eq "NULL" || ![driven $net]} {
        incr unfinished
        puts "spares: [$inst getName]/[$mterm getName] is on no driven net"
      }
    }
  }
  if {$loads > 0} {
    dict set used [$inst getName] 1
    if {$off_tie == 0} {
      incr constant
      puts "spares: [$inst getName] drives a load with every input on its tie"
    }
  } elseif {$off_tie > 0} {
    incr unfinished
    puts "spares: [$inst getName] has an input off its tie and no load"
  }
  if {$flop && [[$inst findITerm Q] getNet] ne "NULL"} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        incr chained
      }
    }
  }
}
puts "spares: [dict size $used] spares in use: [lsort [dict keys $used]]"
report [expr {$constant == 0}] "$constant spares in use with every input on its tie"
report [expr {$unfinished == 0}] "$unfinished spares or inputs left half connected"
report [expr {$touchable == 0}] "$touchable spare gates without dont_touch"
report [expr {$unclocked == 0}] "$unclocked spare flops with an undriven clock pin"
report [expr {$chained == 0}] "$chained spare flops in a scan chain"

# COVERAGE
# Every standard cell outside the spares has a group centre within
# spare_reach, measured between cell centres.
set spare_reach 200.0
set sums [dict create]
foreach entry $spares {
  lassign $entry inst group
  set box [$inst getBBox]
  dict lappend sums $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set centres [list]
dict for {group points} $sums {
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  lappend centres [list $x $y]
}
set farthest 0.0
set farthest_cell ""
set uncovered 0
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  if {$best > $spare_reach} {
    incr uncovered
  }
  if {$best > $farthest} {
    set farthest $best
    set farthest_cell [$inst getName]
  }
}
report [expr {$uncovered == 0}] [format "%d groups, %d cells beyond %.0f um of a group, farthest %.0f um (%s)" \
  [dict size $sums] $uncovered $spare_reach $farthest $farthest_cell]

# LIST
set area 0.0
set handle [open $::env(SPARE_LIST) w]
puts $handle "# Spare cells of [file tail $::env(SPARE_DB)], written by scripts/spare_list.tcl (make spare-list)."
puts $handle "# x and y are the cell origin in um. Tie cells spare_g*_tie_* hold the inputs low and are not listed."
puts $handle "# clock is the net on a spare flop's clock pin, as built, and empty for a gate."
puts $handle "# use is free, or used where an ECO connected the spare."
puts $handle "instance,master,group,x,y,clock,use"
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign $entry inst group
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set clock [[$clock_pin getNet] getName]
  }
  puts $handle [format "%s,%s,%d,%.3f,%.3f,%s,%s" [$inst getName] [$master getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock \
    [expr {[dict exists $used [$inst getName]] ? "used" : "free"}]]
}
close $handle
set logic_area 0.0
foreach inst $logic {
  set master [$inst getMaster]
  set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
puts [format "spares: %d cells (%d flops) in %d groups, %.0f um2 with no tie cells, %.2f%% of the other standard cells' %.0f um2" \
  [llength $spares] $flops [dict size $sums] $area [expr {100.0 * $area / $logic_area}] $logic_area]
puts "spares: list written to $::env(SPARE_LIST)"

if {$failures > 0} {
  puts "FAIL spares - $failures checks failed"
  exit 1
}
puts "PASS spares - every check passed"
