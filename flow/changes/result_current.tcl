# RESULT FLAG AND COUNTED PUSH
# result_current is a spare flop in group 20, beside the result register, on
# an ungated core_clk branch. D = aligned AND (load ? read_current : Q), with
# load_n the NAND that already enables the result register. In group 21,
# beside the queue count, push_n = NAND(alloc_now, result_current) takes the
# place of alloc_now in the count alone: NOR(push_n, slot bit) for the count's
# upper bits and XOR(push_n, slot bit) for bit 0, where the XNOR of
# alloc_now and the slot bit goes out of use. The queue's entries still take
# every push. Every old net is found on a pin, so the change does not
# depend on the netlist's net numbers.

proc pin_net {inst_name pin_name} {
  set net [[find_pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    eco_fail "$inst_name/$pin_name has no net"
  }
  return [$net getName]
}

set valid_flop {u_res_mgr.result_valid$_DFFE_PN0P_}
set count_flops [list \
  {u_dpcch_search.queue_count[0]$_DFF_PN0_} \
  {u_dpcch_search.queue_count[1]$_DFF_PN0_} \
  {u_dpcch_search.queue_count[2]$_DFF_PN0_}]

# LOAD ENABLE
# The result register's D gate takes a NAND3 term that is low when the
# register can load. load_n = NAND(that term, det_strobe) enables the data
# flops, and the flag loads with them.
proc driver_of {net_name} {
  set driver [[find_net $net_name] getFirstOutput]
  if {$driver eq "NULL"} {
    eco_fail "$net_name has no driver"
  }
  return [$driver getInst]
}

set valid_gate [driver_of [pin_net $valid_flop D]]
set take_term ""
foreach iterm [$valid_gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL"
      && [[[driver_of [$net getName]] getMaster] getName] eq "sg13g2_nand3_1"} {
    set take_term [$net getName]
  }
}
if {$take_term eq ""} {
  eco_fail "no NAND3 term feeds $valid_flop/D"
}
set load_n ""
foreach iterm [[find_net $take_term] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "sg13g2_nand2_1"} {
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getName] eq "det_strobe"} {
      set load_n [[[$inst findITerm Y] getNet] getName]
    }
  }
}
if {$load_n eq ""} {
  eco_fail "no NAND of the take term and det_strobe enables the result register"
}

# READOUT FLAG, CARRIED WEST
# read_current stands in group 10, about 520 um of wire from group 20, so a
# buffer beside it drives the run.
net_create eco_read_current_far
spare_connect spare_g010_buf_4_0 A eco_read_current
spare_connect spare_g010_buf_4_0 X eco_read_current_far

# RESULT FLAG, GROUP 20
# The spare flop is reset from the branch of the core reset tree that resets
# count_alloc[4] beside the group, which has room under the fanout limit.
# Its root must be that of the result register's reset.
proc reset_root {net_name} {
  while {1} {
    set inst [driver_of $net_name]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net_name
    }
    set net_name [[[$inst findITerm A] getNet] getName]
  }
}

set core_reset [pin_net {u_cfg_cdc.count_alloc[4]$_DFFE_PN0P_} RESET_B]
if {[reset_root $core_reset] ne [reset_root [pin_net $valid_flop RESET_B]]} {
  eco_fail "$core_reset is not a branch of the result register's reset"
}

net_create eco_result_current
net_create eco_result_current_next
net_create eco_result_current_n
net_create eco_result_current_d
spare_connect spare_g020_mux2_1_0 A0 eco_read_current_far
spare_connect spare_g020_mux2_1_0 A1 eco_result_current
spare_connect spare_g020_mux2_1_0 S $load_n
spare_connect spare_g020_mux2_1_0 X eco_result_current_next
spare_connect spare_g020_nand2_2_0 A eco_result_current_next
spare_connect spare_g020_nand2_2_0 B eco_aligned
spare_connect spare_g020_nand2_2_0 Y eco_result_current_n
spare_connect spare_g020_inv_2_0 A eco_result_current_n
spare_connect spare_g020_inv_2_0 Y eco_result_current_d
spare_connect spare_g020_dfrbpq_1_0 D eco_result_current_d
spare_connect spare_g020_dfrbpq_1_0 RESET_B $core_reset
spare_connect spare_g020_dfrbpq_1_0 Q eco_result_current

# COUNTED PUSH, GROUP 21
# Bit 0 of the count takes XNOR(alloc_now, slot bit) through the NAND of the
# 1.2 change, and the upper bits take NOR(NOT alloc_now, slot bit), whose
# other loads write the queue's entries and stay as they are.
set bit0_gate [[[find_net [pin_net spare_g021_nand2_2_0 A]] getFirstOutput] getInst]
if {[[$bit0_gate getMaster] getName] ne "sg13g2_xnor2_1"} {
  eco_fail "bit 0 of the queue count is not fed by an XNOR"
}
set alloc_now [[[$bit0_gate findITerm A] getNet] getName]
set slot_bit [[[$bit0_gate findITerm B] getNet] getName]
# The NOR's other input must come from the inverter on alloc_now, through
# buffers alone.
proc from_inverse {net_name source} {
  while {1} {
    set inst [driver_of $net_name]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      return [expr {[[[$inst findITerm A] getNet] getName] eq $source}]
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net_name [[[$inst findITerm A] getNet] getName]
  }
}

set upper_gate ""
foreach iterm [[find_net $slot_bit] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_nor2_1"} {
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [[$other getNet] getName] ne $slot_bit
        && [from_inverse [[$other getNet] getName] $alloc_now]} {
      set upper_gate $inst
    }
  }
}
if {$upper_gate eq ""} {
  eco_fail "no NOR of NOT alloc_now and the slot bit was found"
}
set upper_term [[[$upper_gate findITerm Y] getNet] getName]

proc fanin {net_name depth} {
  set cells [list]
  set driver [[find_net $net_name] getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} {
    return $cells
  }
  set inst [$driver getInst]
  if {[string match *dfrbpq* [[$inst getMaster] getName]]} {
    return $cells
  }
  lappend cells [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend cells {*}[fanin [[$iterm getNet] getName] [expr {$depth - 1}]]
    }
  }
  return $cells
}

set count_cone [list]
foreach flop $count_flops {
  lappend count_cone {*}[fanin [pin_net $flop D] 6]
}

# The XNOR of bit 0 goes out of use, so its inputs are tied low on a tie
# net of group 21. That makes room on the branch of alloc_now beside the
# count, and takes a load off the slot bit.
set bit0_tie spare_g021_tie_0_net
net_connect [$bit0_gate getName] A $bit0_tie
net_connect [$bit0_gate getName] B $bit0_tie

net_create eco_push_n
spare_connect spare_g021_nand2_2_2 A $alloc_now
spare_connect spare_g021_nand2_2_2 B eco_result_current
spare_connect spare_g021_nand2_2_2 Y eco_push_n

net_create eco_count0_term
spare_connect spare_g021_xor2_1_0 A eco_push_n
spare_connect spare_g021_xor2_1_0 B $slot_bit
spare_connect spare_g021_xor2_1_0 X eco_count0_term
net_connect spare_g021_nand2_2_0 A eco_count0_term

net_create eco_count_upper_term
spare_connect spare_g021_nor2_2_0 A eco_push_n
spare_connect spare_g021_nor2_2_0 B $slot_bit
spare_connect spare_g021_nor2_2_0 Y eco_count_upper_term
set moved 0
foreach iterm [[find_net $upper_term] getITerms] {
  set inst_name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && [lsearch -exact $count_cone $inst_name] >= 0} {
    net_connect $inst_name [[$iterm getMTerm] getName] eco_count_upper_term
    incr moved
  }
}
if {$moved != 2} {
  eco_fail "$moved loads of $upper_term lie in the count's cone, where two were expected"
}
