source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

proc eco_fail {message} {
  puts "eco_metal: failed, $message"
  exit 1
}

# INPUTS
foreach name {ECO_BASE ECO_CHANGE ECO_SPARES ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    eco_fail "$name is not set"
  }
}
foreach name {ECO_BASE ECO_CHANGE ECO_SPARES} {
  if {![file isfile $::env($name)]} {
    eco_fail "$name $::env($name) does not exist"
  }
}
set base [file normalize $::env(ECO_BASE)]
set change [file normalize $::env(ECO_CHANGE)]
set out_dir [file normalize $::env(ECO_OUT)]
file mkdir $out_dir

read_libraries
read_db $base
set ::clock_tree_built 1
read_sdc $func_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# SPARE LIST
set spares [dict create]
set header ""
set list_file [open $::env(ECO_SPARES)]
while {[gets $list_file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$header eq ""} {
    set header $line
    if {$header ni {instance,master,group,x,y,clock instance,master,group,x,y,clock,use}} {
      eco_fail "spare list header is '$header'"
    }
    continue
  }
  lassign [split $line ,] name master group x y clock use
  if {$use eq "used"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "spare $name of the list is not in the base"
  }
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $master
      || abs($inst_x - round($x * $dbu)) > 1 || abs($inst_y - round($y * $dbu)) > 1} {
    eco_fail "spare $name is [[$inst getMaster] getName] at ([expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]) in the base, $master at ($x $y) in the list"
  }
  dict set spares $name $group
}
close $list_file
if {$header eq ""} {
  eco_fail "spare list $::env(ECO_SPARES) has no header"
}
puts "eco_metal: [dict size $spares] spares listed in [llength [lsort -unique [dict values $spares]]] groups"

# BASE TIMING
# Slow corner alone, on the base's own extraction where it lies beside the
# database (cedch.slow.spef beside cedch.odb).
proc worst_slacks {} {
  set slacks [list]
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
    lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
  }
  return $slacks
}

proc write_endpoints {file_name} {
  set out [open $file_name w]
  foreach check {max min} {
    foreach path [find_timing_paths -path_delay $check -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
      puts $out [join [list $check [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]] \t]
    }
  }
  close $out
}

set base_spef [file rootname $base].slow.spef
set before {"not read" "not read"}
if {[file isfile $base_spef]} {
  read_spef $base_spef
  set before [worst_slacks]
  write_endpoints [file join $out_dir eco_metal_endpoints_before.tsv]
  puts "eco_metal: base slow setup [lindex $before 0], slow hold [lindex $before 1]"
} else {
  puts "eco_metal: no $base_spef, slack before the change not read"
}

# SNAPSHOTS
proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

proc connections {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set state [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set state port:[$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $state
}

proc cell_changes {before} {
  global block
  set changes [list]
  set after [cell_state]
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changes "$name ([lindex $state 0]) removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend changes "$name changed from {$state} to {[dict get $after $name]}"
    }
  }
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend changes "$name ([lindex $state 0]) added"
    }
  }
  return $changes
}

set cells_before [cell_state]
set pins_before [connections]

# EDIT COMMANDS
proc find_pin {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    eco_fail "no instance $inst_name in the base, and a metal-only change cannot add one"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
    eco_fail "$inst_name has no signal pin $pin_name"
  }
  return $iterm
}

proc find_spare_pin {spare pin_name} {
  global spares
  if {![dict exists $spares $spare]} {
    eco_fail "$spare is not in the spare list"
  }
  return [find_pin $spare $pin_name]
}

proc find_net {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    eco_fail "no net $net_name (net_create makes a new one)"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    eco_fail "$net_name is a supply net, so tie the pin through a tie cell"
  }
  return $net
}

# Spares and their tie nets carry dont_touch, under which odb refuses to
# disconnect a pin (ODB-0370). It is lifted for the one edit and set again.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  set old_net [$iterm getNet]
  set held_nets [list]
  foreach held [list $old_net $net] {
    if {$held ne "NULL" && $held ne "" && [$held isDoNotTouch]} {
      $held setDoNotTouch false
      lappend held_nets $held
    }
  }
  $inst setDoNotTouch false
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  $inst setDoNotTouch $inst_held
  foreach held $held_nets {
    $held setDoNotTouch true
  }
}

proc net_create {net_name} {
  global block
  if {[$block findNet $net_name] ne "NULL"} {
    eco_fail "net $net_name exists already"
  }
  odb::dbNet_create $block $net_name
}

proc spare_connect {spare pin_name net_name} {
  rewire [find_spare_pin $spare $pin_name] [find_net $net_name]
}

proc spare_release {spare pin_name} {
  rewire [find_spare_pin $spare $pin_name] ""
}

proc net_connect {inst_name pin_name net_name} {
  rewire [find_pin $inst_name $pin_name] [find_net $net_name]
}

proc net_disconnect {inst_name pin_name} {
  rewire [find_pin $inst_name $pin_name] ""
}

# EDITS
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top
global_route -start_incremental
if {[catch {source $change} message]} {
  eco_fail "$change: $message"
}

# CHANGE CHECKS
set changes [cell_changes $cells_before]
if {[llength $changes] > 0} {
  puts "eco_metal: [join [lrange $changes 0 19] "\neco_metal: "]"
  eco_fail "[llength $changes] cells added, removed, moved or resized, and a metal-only change keeps every cell"
}

set pins_after [connections]
set touched [dict create]
set changed_pins [list]
dict for {pin old_net} $pins_before {
  set new_net [dict get $pins_after $pin]
  if {$new_net eq $old_net} {
    continue
  }
  if {[string match port:* $pin]} {
    eco_fail "port [string range $pin 5 end] moved from net $old_net to net $new_net"
  }
  lappend changed_pins [list $pin $old_net $new_net]
  foreach name [list $old_net $new_net] {
    if {$name ne ""} {
      dict lappend touched $name "$pin [expr {$name eq $old_net ? "off" : "on"}]"
    }
  }
}
if {[llength $changed_pins] == 0} {
  eco_fail "$change changes no pin"
}

set used_spares [lsort -unique [lmap entry $changed_pins {
  set inst [lindex [split [lindex $entry 0] /] 0]
  expr {[dict exists $spares $inst] ? $inst : [continue]}
}]]

foreach entry $changed_pins {
  lassign $entry pin old_net new_net
  set iterm [$block findITerm $pin]
  if {$new_net eq "" && [$iterm isInputSignal]} {
    eco_fail "input $pin is left unconnected"
  }
}

dict for {name edits} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    eco_fail "net $name has $drivers drivers"
  }
  if {$drivers == 0 && $loads > 0} {
    eco_fail "net $name has $loads loads and no driver"
  }
  # Liberty's fanout limit, which sign-off's electrical check holds
  if {$loads > 8} {
    eco_fail "net $name has $loads loads, over the fanout limit of 8"
  }
}

# WIRES OF THE EDITED NETS
set rerouted [list]
dict for {name edits} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net
}
global_route -end_incremental

# DETAILED ROUTE
# The router works around every cell as it stands. Fill is never taken out
# to make room, because that would change the base layers.
set drc_report [file join $out_dir eco_metal_drc.rpt]
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
  eco_fail "detailed routing stopped ($message); fill that blocks a pin stays, so choose other spares or take the fill out in the base"
}
set violations 0
set boxes [list]
set drc_file [open $drc_report]
while {[gets $drc_file line] >= 0} {
  if {[regexp {violation type} $line]} {
    incr violations
  }
  if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
}
close $drc_file

set near_fill [list]
if {[llength $boxes] > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set cell [$inst getBBox]
    foreach box [lrange $boxes 0 99] {
      lassign $box x0 y0 x1 y1
      if {[$cell xMin] <= $x1 && [$cell xMax] >= $x0 && [$cell yMin] <= $y1 && [$cell yMax] >= $y0} {
        lappend near_fill [$inst getName]
        break
      }
    }
  }
}

set changes [cell_changes $cells_before]
if {[llength $changes] > 0} {
  eco_fail "cells changed during routing: [join [lrange $changes 0 9] {; }]"
}

# ANTENNAS
# A diode would be a new cell, so a violation fails the change.
set antenna_violations 0
foreach net $rerouted {
  check_antennas -net [$net getName]
  incr antenna_violations [ant::antenna_violation_count]
}

# RESULTS
write_db [file join $out_dir cedch.odb]
write_def [file join $out_dir cedch.def]
write_verilog -remove_cells $fill_masters [file join $out_dir cedch.v]

# ROUTED TIMING
# The whole block is extracted again, since the router may also have moved
# wires of nets next to the edited ones.
write_signoff_spef [file join $out_dir cedch.spef]
read_spef [file join $out_dir cedch.slow.spef]
set after [worst_slacks]
write_endpoints [file join $out_dir eco_metal_endpoints_after.tsv]
puts "eco_metal: result slow setup [lindex $after 0], slow hold [lindex $after 1]"

proc net_load {net_name} {
  sta::redirect_string_begin
  report_net -digits 4 $net_name
  set text [sta::redirect_string_end]
  if {[regexp {Total capacitance: *([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    return [expr {$high ne "" ? $high : $low}]
  }
  return "?"
}

foreach net $rerouted {
  set name [$net getName]
  puts "eco_metal: net $name, [join [dict get $touched $name] {, }];\
    [llength [$net getITerms]] pins, [net_load $name] pF"
}

if {$violations > 0} {
  if {[llength $near_fill] > 0} {
    puts "eco_metal: fill cells under violations: [join [lrange $near_fill 0 19] { }]"
  }
  eco_fail "$violations routing violations in $drc_report; no fill is removed to clear them"
}
if {$antenna_violations > 0} {
  eco_fail "$antenna_violations antenna violations on the edited nets"
}
puts "eco_metal: [llength $used_spares] spares used, [llength $changed_pins] pins rewired,\
  [llength $rerouted] nets rerouted, $violations routing violations, $antenna_violations antenna violations,\
  [dict size $cells_before] cells unchanged, slow setup [lindex $after 0] ns (base [lindex $before 0]),\
  slow hold [lindex $after 1] ns (base [lindex $before 1])"

# SPLIT NETS
# The extraction must read every rerouted net in one piece (r20 met a branch
# joined by overlap alone). It runs in a session of its own, as in the final
# stage.
set flow_dir [file dirname [info script]]
set split_log [exec -ignorestderr env SPLIT_DB=[file join $out_dir cedch.odb] \
  SPLIT_SPEF=[file join $out_dir split.spef] \
  openroad -no_init -exit -threads [sta::thread_count] [file join $flow_dir split_nets.tcl]]
if {![regexp {spef_opens: (\d+) of \d+ nets split} $split_log -> split_count]} {
  eco_fail "the split-net check gave no result"
}
if {$split_count > 0} {
  eco_fail "$split_count nets split on the extraction: [regexp -all -inline -line {^open \S+} $split_log]"
}
file delete {*}[glob -nocomplain [file join $out_dir split*.spef]]

# GDS
# As in the final stage, the layer properties are written beside the DEF so
# that KLayout resolves the LEF files and keeps the signal vias.
set util_dir [file join $::env(FLOW_HOME) util]
set layout_tech [file join $out_dir cedch.lyt]
set gds_files [list [file join $platform_dir gds sg13g2_stdcell.gds]]
foreach master $sram_masters {
  lappend gds_files [file join $sram_dir gds $master.gds]
}
exec $::env(PYTHON_EXE) [file join $util_dir generate_klayout_tech.py] \
  --template [file join $platform_dir sg13g2.lyt] --output $layout_tech \
  --lef-files {*}$lefs --reference-dir $out_dir \
  --map-files [file join $platform_dir sg13g2.map] >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=cedch \
  -rd in_def=[file join $out_dir cedch.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=[file join $out_dir cedch.gds] \
  -rd tech_file=$layout_tech \
  -rd layer_map= \
  -r [file join $util_dir def2stream.py] >@ stdout 2>@ stderr
puts "eco_metal: [file join $out_dir cedch.gds] [file size [file join $out_dir cedch.gds]] bytes"
