source [file join [file dirname [info script]] settings.tcl]
set final_dir [file normalize $::env(VIEWS_FINAL)]
set views_dir [file normalize $::env(VIEWS_BUILD)]
read_db [file join $final_dir cedch.odb]
set block [ord::get_db_block]

# NETLISTS
# Masters without a signal pin (fill) carry no logic and are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical [file join $views_dir cedch.v]
write_verilog -include_pwr_gnd -remove_cells $physical [file join $views_dir cedch.pg.v]
puts "views: netlists without [join $physical {, }]"

# ABSTRACT
# write_abstract_lef covers every occupied layer, TopMetal1 included. The
# only TopMetal1 shapes are the supply pins, and the chip grid lands on them
# from TopMetal2, so the TopMetal1 obstruction is dropped again.
set lef_path [file join $views_dir cedch.lef]
write_abstract_lef -bloat_occupied_layers $lef_path
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set file [open $lef_path]
set original [split [read $file] \n]
close $file
set kept {}
set obstructed {}
set in_obstruction 0
set keep 1
foreach line $original {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $obstruction_layers}]
    if {$keep} {
      lappend obstructed $layer
    }
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  }
  if {$keep} {
    lappend kept $line
  }
}
if {$obstructed ne $obstruction_layers} {
  error "abstract obstructs {$obstructed}, expected {$obstruction_layers}"
}
set file [open $lef_path w]
puts -nonewline $file [join $kept \n]
close $file
puts "views: abstract obstructs [join $obstructed {, }]"

# PARASITICS
# The technology LEF gives the vias a tenth of their resistance, so every cut
# is set to the value that sign-off extracts with.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set typical_spef [file join $views_dir cedch_typ_1p20V_25C.spef]
write_spef $typical_spef

# The rules hold one set of wires. The slow and fast corners take it with
# its capacitance scaled through the SPEF's unit.
foreach {corner unit} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set reader [open $typical_spef]
  set writer [open [file join $views_dir cedch_$corner.spef] w]
  set scaled 0
  while {[gets $reader line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {$line ne "*C_UNIT 1 PF"} {
        error "unexpected capacitance unit in $typical_spef: $line"
      }
      puts $writer "*C_UNIT $unit PF"
      set scaled 1
      break
    }
    puts $writer $line
  }
  if {!$scaled} {
    error "$typical_spef has no *C_UNIT line"
  }
  fcopy $reader $writer
  close $reader
  close $writer
  puts "views: $corner parasitics at $unit PF"
}
