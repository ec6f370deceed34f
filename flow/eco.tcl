source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# ROUTED ECO
# Setup and hold are read on the routed database with parasitics extracted
# from its wires.

# LIBRARIES
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set fast_libs [list [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  lappend fast_libs [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db [file join $back_dir 7_2_route.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells

proc report_corner_slack {stage} {
  set worst [dict create]
  foreach corner {slow fast} {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
      puts [format "%s: %s %s %.3f" $stage $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
      dict set worst $corner,$check $slack
    }
  }
  report_tns -digits 3
  return $worst
}

# The database is written first, because extraction drops the router's
# patches. Both corners read the same extracted wires, since the kit's
# extraction rules hold one process corner.
write_db [file join $back_dir 7_3_eco.odb]
extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
write_spef [file join $back_dir 7_3_eco.spef]
read_spef -corner slow [file join $back_dir 7_3_eco.spef]
read_spef -corner fast [file join $back_dir 7_3_eco.spef]
set worst [report_corner_slack eco]
set misses 0
foreach key [dict keys $worst] {
  if {[dict get $worst $key] < 0.0} {
    incr misses
  }
}

# REPAIR
# No repair is made on the routed database yet, and the database passes
# through. On r08 the resizer crashed while rebuffering (RSZ-0075, then a
# segmentation fault). On r09 hold and sizing repair ran (1,021 hold buffers,
# 96 cells resized, 511 slow drivers upsized), but detailed routing of the
# 7,644 nets it touched stopped with DRT-1010 on a port net whose old wire
# was kept.
puts "eco: $misses of 4 corner checks miss, routed database kept"
