# SLOW DRIVERS
# The kit sets no slew limit, only 0.3 pF of load, so repair_design leaves
# a small cell driving a long wire: a nand2b_1 drove 0.17 pF with 1.6 ns of
# slew and took 1.3 ns. A design-wide slew limit made repair_design run for
# over 20 minutes (11,500 pins above 0.6 ns), so each driver above the limit
# is swapped for the next drive strength of the same cell instead. Clock
# tree cells keep their size, since the tree is balanced with them.
proc upsize_slow_drivers {limit} {
  set resized 0
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match clk* $name]} {
      continue
    }
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [get_property $inst ref_name] -> base size]} {
      continue
    }
    set slow 0
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      set slew [get_property $output slew_max]
      if {$slew ne "" && $slew > $limit} {
        set slow 1
      }
    }
    if {!$slow} {
      continue
    }
    foreach bigger {2 4 8 16} {
      if {$bigger > $size && [llength [get_lib_cells -quiet */${base}_$bigger]] > 0} {
        replace_cell $inst ${base}_$bigger
        incr resized
        break
      }
    }
  }
  return $resized
}
