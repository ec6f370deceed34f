source [file join [file dirname [info script]] settings.tcl]
set final_dir [file normalize $::env(VIEWS_FINAL)]
set views_dir [file normalize $::env(VIEWS_BUILD)]
set corner $::env(VIEWS_CORNER)

# LIBRARIES
# One corner per session. With several loaded, the fast model takes the slow
# clock-to-output and would hide hold misses at the chip level. The SRAM
# views are characterised at -55 C for the fast corner.
set sram_corner [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty [file join $platform_dir lib sg13g2_stdcell_$corner.lib]
foreach master $sram_masters {
  read_liberty [file join $sram_dir lib ${master}_$sram_corner.lib]
}

# DATABASE AND PARASITICS
read_db [file join $final_dir cedch.odb]
read_spef [file join $views_dir cedch_$corner.spef]

# CONSTRAINTS
# The functional constraints without port drivers, because write_timing_model
# adds the clock port's driver to every arc.
set ::clock_tree_built 1
read_sdc [file join $views_dir cedch_func_model.sdc]
report_parasitic_annotation

# PLAIN MODEL
set model [file join $views_dir cedch_$corner.lib]
set plain_model [file join $views_dir logs cedch_$corner.plain.lib]
write_timing_model -library_name cedch_$corner -cell_name cedch $plain_model

# DERATED MODEL
# write_timing_model leaves out the SDC's derates. The chip derates the
# model's delay arcs itself but not its setup and hold arcs, which then lack
# the block's own 5% (0.3 ns at the link inputs of r09). A second model is
# written over the same delays scaled by the derates through SDF, and its
# check arcs replace those of the plain one.
set derate_early 0.95
set derate_late 1.05
set sdf [file join $views_dir logs cedch_$corner.sdf]
set derated_sdf [file join $views_dir logs cedch_$corner.derated.sdf]
write_sdf -digits 6 -no_timestamp $sdf
set reader [open $sdf]
set writer [open $derated_sdf w]
set triple {\((-?[0-9.]+)::(-?[0-9.]+)\)}
while {[gets $reader line] >= 0} {
  if {[regexp {^\s*\((IOPATH|INTERCONNECT) } $line]} {
    set scaled ""
    set from 0
    foreach {whole early late} [regexp -all -inline -indices $triple $line] {
      append scaled [string range $line $from [expr {[lindex $whole 0] - 1}]]
      append scaled [format "(%.6f::%.6f)" \
        [expr {[string range $line {*}$early] * $derate_early}] \
        [expr {[string range $line {*}$late] * $derate_late}]]
      set from [expr {[lindex $whole 1] + 1}]
    }
    set line $scaled[string range $line $from end]
  }
  puts $writer $line
}
close $reader
close $writer
read_sdf $derated_sdf
report_annotated_delay
set derated_model [file join $views_dir logs cedch_$corner.derated.lib]
write_timing_model -library_name cedch_$corner -cell_name cedch $derated_model
file delete $sdf $derated_sdf

# MERGED MODEL
# The models are read as a flat list of keys and lines, where a timing group
# is keyed by its pin, related pin and type, and every other line by {}.
proc liberty_chunks {path} {
  set file [open $path]
  set chunks {}
  set pin ""
  while {[gets $file line] >= 0} {
    if {[info exists group]} {
      lappend group $line
      regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
      regexp {timing_type\s*:\s*(\w+)} $line -> type
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0} {
        lappend chunks [list $pin $related $type] $group
        unset group
      }
      continue
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      set related ""
      set type ""
      continue
    }
    lappend chunks {} [list $line]
  }
  close $file
  return $chunks
}

set check_types {^(setup|hold|recovery|removal)_}
set checks [dict create]
foreach {key lines} [liberty_chunks $derated_model] {
  if {[regexp $check_types [lindex $key 2]]} {
    if {[dict exists $checks $key]} {
      error "two check arcs for {$key} in $derated_model"
    }
    dict set checks $key $lines
  }
}

# SUPPLY PINS
# write_timing_model lists the supply ports as plain inputs. They are written
# as supply pins instead, as the SRAM views have them.
set supplies [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER {
      dict set supplies [$bterm getName] primary_power
    }
    GROUND {
      dict set supplies [$bterm getName] primary_ground
    }
  }
}

set merged {}
set replaced 0
set in_supply 0
foreach {key lines} [liberty_chunks $plain_model] {
  if {[regexp $check_types [lindex $key 2]]} {
    if {![dict exists $checks $key]} {
      error "no derated arc for {$key}"
    }
    set lines [dict get $checks $key]
    incr replaced
  }
  foreach line $lines {
    if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $supplies $name]} {
      lappend merged "${indent}pg_pin(\"$name\") {" "$indent  pg_type : [dict get $supplies $name];" \
        "$indent  voltage_name : $name;" "$indent}"
      set in_supply 1
      continue
    }
    if {$in_supply} {
      set in_supply [expr {![regexp {^\s*\}} $line]}]
      continue
    }
    lappend merged $line
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> volts]} {
      dict for {name type} $supplies {
        lappend merged "  voltage_map($name, [expr {$type eq "primary_power" ? $volts : 0.0}]);"
      }
    }
  }
}
if {$replaced != [dict size $checks]} {
  error "the derated model has [dict size $checks] check arcs, the plain one $replaced"
}
set file [open $model w]
puts $file [join $merged \n]
close $file
puts "views: $corner timing model [file size $model] bytes, $replaced check arcs derated, supply pins [join [dict keys $supplies] {, }]"
