source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
read_corner_libraries
read_db [file join $back_dir 7_2_trim.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ROUTED TIMING
# The trim stage extracted these wires already.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir 7_2_trim.$corner.spef]
}
report_corner_slack eco

# Shift mode times the sample inputs from 0 ns, where the functional budget
# starts at 1 ns, and on r11 twelve of them missed hold into the sample RAM
# in shift mode alone. Their hold is repaired here against 0 ns.
set outside [at_mean_arrival iq_clk]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_data[*]}]

# REPAIR
# Slew and load are not repaired here but in the stage before. On r14 repair_design on the extracted
# wires found 498 pins within 15% of the load limit and inserted 88 buffers,
# some of them sg13g2_buf_1 on routed wires of 275 fF: their new nets carry
# no parasitics in this session, so setup repair saw them as free, and
# after rerouting setup fell from -0.566 to -0.761 ns through one of them
# (wire29390, 1.27 ns). Setup is repaired by sizing and pin swaps alone, since the resizer crashed while
# rebuffering on r08 (RSZ-0075, then a segmentation fault). Port nets keep
# their wires and get no buffer, because a port net repaired on r09 kept its
# old wire and stopped detailed routing with DRT-1010. The supply nets,
# which have ports too, stay free, or global_connect skips them (ODB-0379).
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
set port_nets [list]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    $net setDoNotTouch true
    lappend port_nets $net
  }
}

global_route -start_incremental

# DRIVE SIZING ON THE CRITICAL PATHS
# On r14's trimmed database the worst path ran through a chain of
# sg13g2_buf_1 fanout buffers from repair at global route, the first of them
# driving 157 fF of routed wire at 0.99 ns of slew. Sizing that one buffer
# to sg13g2_buf_4 by hand moved the path from -0.566 to +0.040 ns on the
# extracted wires; repair_timing's sizing alone resized four cells there,
# and setup read -0.037 ns after rerouting. Here every driver on a path within size_slack of failing that carries
# more than size_load steps up in drive: buffers and inverters to the
# smallest size that drives at most size_per_drive per unit, other cells to
# their next size. A resized cell keeps its nets and their extracted wires,
# so the next round reads the paths again as sign-off would. Drivers of port
# nets keep their cells, so that port nets keep their wires.
set size_slack 0.05                     ;# ns
set size_load 0.05                      ;# pF
set size_per_drive 0.04                 ;# pF per unit of drive

proc net_load {net_name} {
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {[regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    return [expr {$high ne "" ? $high : $low}]
  }
  return 0.0
}

proc bigger_master {master load} {
  global db size_per_drive
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
    return ""
  }
  set sizes [lsort -integer [lmap s {1 2 4 8 16} {
    expr {$s > $size && [$db findMaster ${base}_$s] ne "NULL" ? $s : [continue]}
  }]]
  if {[llength $sizes] == 0} {
    return ""
  }
  if {$base in {sg13g2_buf sg13g2_inv}} {
    foreach s $sizes {
      if {$load <= $size_per_drive * $s} {
        return ${base}_$s
      }
    }
    return ${base}_[lindex $sizes end]
  }
  return ${base}_[lindex $sizes 0]
}

set db [ord::get_db]
set sized 0
for {set round 0} {$round < 6} {incr round} {
  set done [dict create]
  set count 0
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 400 \
      -endpoint_path_count 1 -slack_max $size_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {[dict exists $done [$inst getName]] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [llength [$net getBTerms]] > 0} {
        continue
      }
      dict set done [$inst getName] 1
      set load [net_load [get_full_name [get_nets -of_objects $pin]]]
      if {$load <= $size_load} {
        continue
      }
      set master [bigger_master [[$inst getMaster] getName] $load]
      if {$master ne ""} {
        replace_cell [get_cells [get_full_name [get_cells -of_objects $pin]]] $master
        incr count
      }
    }
  }
  incr sized $count
  set worst [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  puts [format "eco: sizing round %d, %d drivers stepped up, worst setup %.3f ns" $round $count [get_property $worst slack]]
  if {$count == 0} {
    break
  }
}

repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -setup_margin 0.05
repair_timing -hold -hold_margin 0.02
foreach net $port_nets {
  $net setDoNotTouch false
}
set_input_delay {*}$outside -min 1.0 [get_ports {smp_valid smp_data[*]}]

# Only new and resized cells move in legalisation.
set moved [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Every net with a new, resized or moved cell loses its wire and is routed
# again.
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc [file join $back_dir 7_3_eco_drc.rpt] -droute_end_iter 64 -verbose 1

check_antennas
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc [file join $back_dir 7_3_eco_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  check_antennas
}
connect_supplies
write_db [file join $back_dir 7_3_eco.odb]

# ECO TIMING
read_signoff_parasitics [file join $back_dir 7_3_eco.spef]
report_corner_slack eco
write_endpoint_slacks [file join $back_dir 7_3_eco_endpoints.tsv]
