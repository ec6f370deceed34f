# LIBRARIES
proc read_corner_libraries {} {
  global slow_libs platform_dir sram_dir sram_masters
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
}

# WIRE ESTIMATES
# Sign-off extracts once with the kit's rules and 20 ohm on each cut, then
# scales capacitance by 1.12 at the slow corner and 0.88 at the fast one.
# The platform's figures keep 2 ohm a cut and one capacitance, which read
# r09's routed clock 0.7 to 1.2 ns early, so the estimates take sign-off's
# scale and cut resistance.
set corner_cap_scale {slow 1.12 fast 0.88}
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

#
# The layer capacitances are fitted to extraction, not the platform's. On
# r14's final database scripts/wire_lengths.py and scripts/fit_layer_cap.py
# fitted the extracted totals of 40,672 routed signal nets over 20 um to
# their routed length per layer (17.7% rms): Metal5 carries 1.76e-4 pF/um,
# 2.06 times the platform's 8.57e-5, and Metal2 to Metal4 0.84 to 0.94
# times theirs. With the platform's figures the nets over 150 fF read 1.46
# times their estimate once extracted (median of 808 nets), so repair at
# global route left 208 pins over the 250 fF limit at sign-off on r14; with
# the fitted figures the same nets read 1.09 times.
proc set_corner_rc {} {
  global corner_cap_scale cut_ohms
  set layers {
    Metal1 8.54576E-03 1e-10
    Metal2 2.53519E-03 1.421E-04
    Metal3 1.54329E-03 1.546E-04
    Metal4 6.31424E-04 1.564E-04
    Metal5 6.84051E-04 1.764E-04
  }
  dict for {corner scale} $corner_cap_scale {
    foreach {layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via ohms} $cut_ohms {
      if {$via ne "Cont"} {
        set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
      }
    }
    set_wire_rc -corner $corner -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $scale}]
    set_wire_rc -corner $corner -clock -resistance 2.48603E-03 -capacitance [expr {1.44812E-04 * $scale}]
  }
}

# ROUTED PARASITICS
# The database must be written before this, because extraction drops the
# router's patches. The extractor's own annotation left wires at zero on
# r08, so the corners read SPEF files.
proc write_signoff_spef {spef} {
  global platform_dir corner_cap_scale cut_ohms
  set tech [ord::get_db_tech]
  foreach {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
  write_spef $spef
  set base [file rootname $spef]
  dict for {corner scale} $corner_cap_scale {
    exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > $base.$corner.spef
  }
}

proc read_signoff_parasitics {spef} {
  global corner_cap_scale
  write_signoff_spef $spef
  foreach corner [dict keys $corner_cap_scale] {
    read_spef -corner $corner [file rootname $spef].$corner.spef
  }
}

# SLACK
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

# CLOCK LATENCY
proc report_tree_latency {stage} {
  foreach corner {slow fast} {
    puts "$stage: clock latency at $corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 3
  }
}

# ENDPOINT SLACKS
# The ten worst setup endpoints at the slow corner and the ten worst hold
# endpoints at the fast one, for the correlation against sign-off.
proc write_endpoint_slacks {file} {
  set out [open $file w]
  foreach {check corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 9] {
      puts $out [join [list [expr {$check eq "max" ? "setup" : "hold"}] $corner \
        [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]] \t]
    }
  }
  close $out
}
