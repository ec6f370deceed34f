source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# FUNCTIONAL SLEW VIOLATORS OF THE ROUTED ECO
# flow/eco_shift.tcl runs this in a session of its own, since it times the
# database in shift mode, where the scan and test-mode constants leave
# slews off much of the logic. This writes the pins over the slew limit in
# the functional mode, on the routed ECO's extracted wires, to
# 7_3_eco_slew.txt, one a line.
read_corner_libraries
read_db [file join $back_dir 7_3_eco.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir 7_3_eco.$corner.spef]
}
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set pins [list]
foreach line [split $text "\n"] {
  if {[regexp {VIOLATED} $line]} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      error "slew_violators: unparsed line: $line"
    }
    lappend pins $pin
  }
}
set out [open [file join $back_dir 7_3_eco_slew.txt] w]
foreach pin [lsort -unique $pins] {
  puts $out $pin
}
close $out
puts "slew_violators: [llength [lsort -unique $pins]] pins over the slew limit in the functional mode"
