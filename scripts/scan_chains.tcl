source [file join [file dirname [info script]] .. flow settings.tcl]

set chain_count 8
set chain_clocks {iq_clk apb_clk core_clk core_clk core_clk core_clk core_clk core_clk}

proc fail {reason} {
  puts "FAIL scan_chains $reason"
  exit 1
}

# NETLIST
set netlist $::env(SCAN_NETLIST)
set chain_file $::env(SCAN_CHAINS)
foreach lef $lefs {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design cedch
read_sdc $func_sdc

set block [ord::get_db_block]

# SYNCHRONISER FIRST STAGES
# The flat netlist keeps the sync_bit instance names as prefixes of the stage
# flops, so the instance names are taken from the RTL and matched here.
set sync_names [list]
foreach file [glob [file join $project_root rtl *.sv]] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {\msync_bit\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
    lappend sync_names $name
  }
}
if {[llength $sync_names] == 0} {
  fail "no sync_bit instance found in the RTL"
}
set first_stages [dict create]
foreach inst [$block getInsts] {
  set plain [string map {\\ ""} [$inst getName]]
  foreach name $sync_names {
    if {[string match "${name}.stage\\\[0\\\]*" $plain] || [string match "*.${name}.stage\\\[0\\\]*" $plain]} {
      dict set first_stages [$inst getName] 1
    }
  }
}
if {[dict size $first_stages] == 0} {
  fail "no synchroniser stage found in the netlist"
}

# TRACE
# Each chain is followed back from its scan output through SCD pins, across
# any buffers, delay cells and inverters that repair put on the links.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set in_chain [dict create]
set handle [open $chain_file w]
set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is not connected"
  }
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is not connected"
  }
  set net [$port getNet]
  set flops [list]
  set invert 0
  while {$net ne [$input getNet]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      fail "chain $chain is broken at net [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$driver getMTerm] getName] eq "Q"} {
      if {[dict exists $in_chain [$inst getName]]} {
        fail "chain $chain meets [$inst getName] a second time"
      }
      dict set in_chain [$inst getName] $chain
      lappend flops [$inst getName]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
      if {$kind eq "inv"} {
        set invert [expr {!$invert}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $chain is broken at [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      fail "chain $chain is broken at [$inst getName], whose input is open"
    }
  }
  if {[llength $flops] == 0} {
    fail "chain $chain holds no flop"
  }

  # One clock per chain, as planned.
  set expected [lindex $chain_clocks $chain]
  foreach name $flops {
    set clocks [lmap clock [get_property [get_pins "$name/CLK"] clocks] {get_property $clock name}]
    if {$clocks ne $expected} {
      fail "chain $chain should hold $expected flops only, $name is on {$clocks}"
    }
  }
  set last [lindex $flops 0]
  if {[dict exists $first_stages $last]} {
    fail "chain $chain ends on the synchroniser stage $last"
  }

  puts [format "scan_chains: chain %d on %s, %d flops, from %s to %s%s" $chain $expected \
    [llength $flops] [lindex $flops end] $last [expr {$invert ? ", inverted" : ""}]]
  puts $handle "$chain [llength $flops] $invert"
  incr total [llength $flops]
}
close $handle

if {$total != $scan_flops} {
  fail "$total of $scan_flops scan flops are on a chain"
}
puts "PASS scan_chains $total flops on $chain_count chains"
