source [file join [file dirname [info script]] .. flow settings.tcl]
set role $::env(CHECK_ROLE)
set table_path $::env(CHECK_TABLE)
set views_dir [file normalize $::env(VIEWS_BUILD)]
set model_sdc [file join $views_dir cedch_func_model.sdc]

# PORT GROUPS
set groups {
  sample iq_clk {smp_valid smp_data[*]} {}
  link core_clk {ai_ready grant_ready path_ready maci_valid maci_data[*]}
    {ai_valid ai_data[*] grant_valid grant_data[*] path_valid path_data[*] maci_ready}
  apb apb_clk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    {apb_prdata[*] apb_pready apb_pslverr apb_irq}
}
set limit_share 0.02                   ;# of the group's clock period

proc stop {reason} {
  puts "FAIL views - $reason"
  exit 1
}

proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return -
  }
  return [format %.4f $value]
}

# Setup and hold slack at each input, slack of the latest and earliest
# arrival at each output, and the group's clock-to-output at both ends. An
# input that drives nothing is given no slack, since OpenSTA reports its input
# delay as a miss.
proc measure {groups} {
  set rows {}
  foreach {group clock inputs outputs} $groups {
    foreach port [get_ports $inputs] {
      set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
      foreach {name property} {setup slack_max hold slack_min} {
        set value [expr {$loads ? [figure [get_property $port $property]] : "-"}]
        lappend rows [list $group [get_full_name $port] $name $value]
      }
    }
    if {![llength $outputs]} {
      continue
    }
    foreach port [get_ports $outputs] {
      lappend rows [list $group [get_full_name $port] late [figure [get_property $port slack_max]]]
      lappend rows [list $group [get_full_name $port] early [figure [get_property $port slack_min]]]
    }
    foreach {side name} {max output_late min output_early} {
      set end [lindex [find_timing_paths -to [get_ports $outputs] -path_delay $side -sort_by_slack -group_path_count 1] 0]
      set arrival [expr {$end eq "" ? "-" : [figure [sta::time_sta_ui [$end data_arrival_time]]]}]
      lappend rows [list $group * $name $arrival]
    }
  }
  return $rows
}

if {$role eq "flat"} {

  # FLAT TIMING
  # Port delays count from the clock edge at the port here, as they must in
  # the wrapper, where no register is left to refer to. The clocks are
  # propagated once the constraints are read.
  read_libraries
  read_db [file join [file normalize $::env(VIEWS_FINAL)] cedch.odb]
  read_spef [file join $views_dir cedch_slow_1p08V_125C.spef]
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  set rows [measure $groups]
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lappend rows [list outline * width [expr {[$die dx] / double($micron)}]]
  lappend rows [list outline * height [expr {[$die dy] / double($micron)}]]
  set file [open $table_path w]
  foreach row $rows {
    puts $file [join $row \t]
  }
  close $file
  puts "flat: [llength $rows] figures"
  exit 0
}

# FLAT FIGURES
set flat [dict create]
if {[catch {open $table_path} file]} {
  stop "flat timing table $table_path is missing"
}
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] group port name value
  dict set flat [list $group $port $name] $value
}
close $file

# ABSTRACT
set liberty_path $::env(CHECK_LIBERTY)
set lef_path $::env(CHECK_LEF)
foreach path [list $liberty_path $lef_path] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef $lef_path
read_liberty $liberty_path
set master [[ord::get_db] findMaster cedch]
if {$master eq "NULL"} {
  stop "$lef_path has no macro cedch"
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set faults {}
foreach {name size} [list width $width height $height] {
  if {abs($size - [dict get $flat [list outline * $name]]) > 0.001} {
    lappend faults "$name $size um against [dict get $flat [list outline * $name]] um in the database"
  }
}
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
if {$obstructed ne [lsort {Metal1 Metal2 Metal3 Metal4 Metal5}]} {
  lappend faults "obstructions on {$obstructed}"
}
set buses [dict create]
set directions [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set inside {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
        lappend inside $name
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {$layers ne "TopMetal1"} {
      lappend faults "supply pin $name on {$layers}"
    }
    continue
  }
  if {[llength $inside]} {
    lappend faults "pin $name off the outline"
  }
  if {[llength $layers] != 1 || $layers ni {Metal2 Metal3}} {
    lappend faults "pin $name on {$layers}"
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}

# WRAPPER
# A top with nothing but the block, its ports named as the block's.
set check_dir [file dirname $table_path]
set wrapper_path [file join $check_dir wrapper.v]
set declarations {}
set connections {}
dict for {base indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  set direction [dict get $directions [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
set file [open $wrapper_path w]
puts $file "module cedch_wrapper ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  cedch block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper_path
link_design cedch_wrapper
set model_pins [dict create]
foreach pin [get_lib_pins */cedch/*] {
  set name [get_name $pin]
  if {![dict exists $buses $name] || ![llength [dict get $buses $name]]} {
    dict set model_pins $name [get_property $pin direction]
  }
}
foreach name [lsort -unique [concat [dict keys $model_pins] [dict keys $directions]]] {
  if {![dict exists $model_pins $name]} {
    lappend faults "pin $name is missing from the model"
  } elseif {![dict exists $directions $name]} {
    lappend faults "pin $name of the model is missing from the abstract"
  } elseif {[dict get $model_pins $name] ne [dict get $directions $name]} {
    lappend faults "pin $name is [dict get $model_pins $name] in the model and [dict get $directions $name] in the abstract"
  }
}
if {[llength $faults]} {
  puts "FAIL views abstract: [join [lrange $faults 0 9] {; }]"
} else {
  puts "PASS views abstract: [format %.2f $width] x [format %.2f $height] um, [dict size $directions] signal pins on the outline, obstructions on Metal1 to Metal5, supply pins on TopMetal1"
}

# MODEL TIMING
# The bound on the sample buffer's read pointer names cells inside the block.
# OpenSTA drops it here with a warning (STA-0471), and it bounds no port path.
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set model [dict create]
set file [open [file join $check_dir model_[file rootname [file tail $liberty_path]].tsv] w]
foreach row [measure $groups] {
  lassign $row group port name value
  dict set model [list $group $port $name] $value
  puts $file [join $row \t]
}
close $file

# COMPARISON
proc least {table group name} {
  set values {}
  dict for {key value} $table {
    if {[lindex $key 0] eq $group && [lindex $key 2] eq $name && $value ne "-"} {
      lappend values $value
    }
  }
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "-"}
}

set failed [llength $faults]
foreach {group clock inputs outputs} $groups {
  set limit [expr {$limit_share * [get_property [get_clocks $clock] period]}]
  set worst 0.0
  set worst_at -
  set timed 0
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    lassign $key key_group port name
    if {$key_group ne $group} {
      continue
    }
    set pair {}
    foreach table [list $flat $model] {
      lappend pair [expr {[dict exists $table $key] ? [dict get $table $key] : "-"}]
    }
    lassign $pair flat_value model_value
    if {$flat_value eq "-" && $model_value eq "-"} {
      continue
    }
    if {"-" in $pair} {
      set difference Inf
    } else {
      set difference [expr {abs($model_value - $flat_value)}]
      incr timed
    }
    if {$difference > $worst || $worst_at eq "-"} {
      set worst $difference
      set worst_at [expr {$port eq "*" ? $name : "$port $name"}]
    }
  }
  set parts {}
  foreach name {setup hold output_late output_early} label {setup hold clock-to-output {earliest output}} {
    set pair [list [least $flat $group $name] [least $model $group $name]]
    if {$pair ne {- -}} {
      lappend parts "$label [join $pair /]"
    }
  }
  set ok [expr {$timed > 0 && $worst <= $limit}]
  if {!$ok} {
    set failed 1
  }
  puts [format "%s views %s %s: %s ns (flat/model), worst difference %.3f ns at %s, limit %.3f ns" \
    [expr {$ok ? "PASS" : "FAIL"}] $group $clock [join $parts ", "] $worst $worst_at $limit]
}
exit [expr {$failed ? 1 : 0}]
