# SEARCHER DROPS ITS JOBS WHILE THE STREAM IS NOT ALIGNED
# queue_count takes D AND smp_aligned AND read_current, collecting,
# chip_done, symbol_end and last_symbol_end take D AND smp_aligned, and busy
# takes D AND NAND(collecting, NOT smp_aligned).
# read_current is a spare flop on the slot timer's ungated clock, with
# D = smp_aligned AND (read_current OR peak_start). The old D nets are found
# on the flops' pins, so the change does not depend on the netlist's net
# numbers.

proc d_net {flop} {
  set net [[find_pin $flop D] getNet]
  if {$net eq "NULL"} {
    eco_fail "$flop has no net on D"
  }
  return [$net getName]
}

set queue_flops [list \
  {u_dpcch_search.queue_count[0]$_DFF_PN0_} \
  {u_dpcch_search.queue_count[1]$_DFF_PN0_} \
  {u_dpcch_search.queue_count[2]$_DFF_PN0_}]
set collecting_flop {u_dpcch_search.collecting$_DFF_PN0_}
set busy_flop {u_dpcch_search.busy$_DFF_PN0_}
set chip_done_flop {u_dpcch_search.chip_done$_DFF_PN0_}
set symbol_end_flop {u_dpcch_search.symbol_end$_DFF_PN0_}
set last_symbol_end_flop {u_dpcch_search.last_symbol_end$_DFF_PN0_}

# ALIGNED, BUFFERED FOR THE SEARCHER'S WEST SIDE
net_create eco_aligned
spare_connect spare_g021_buf_4_0 A smp_aligned
spare_connect spare_g021_buf_4_0 X eco_aligned

# READOUT FLAG, GROUP 10
# The spare flop is reset with the slot timer's own flops, from a branch of
# the reset tree with room under the fanout limit of 8 (the branch of
# smp_aligned already drives 8).
set timer_reset [[[find_pin {u_slot_timer.smp_seq[4]$_DFFE_PN0P_} RESET_B] getNet] getName]
# peak_start stands 770 um west of group 10, so a buffer beside its flop
# drives the run and the flop's own loads stay as they were.
net_create eco_peak_start
spare_connect spare_g007_buf_4_0 A [[[find_pin {u_slot_timer.peak_start$_DFF_PN0_} Q] getNet] getName]
spare_connect spare_g007_buf_4_0 X eco_peak_start

net_create eco_read_current
net_create eco_read_current_n
net_create eco_read_current_d
spare_connect spare_g010_o21ai_1_0 A1 eco_read_current
spare_connect spare_g010_o21ai_1_0 A2 eco_peak_start
spare_connect spare_g010_o21ai_1_0 B1 smp_aligned
spare_connect spare_g010_o21ai_1_0 Y eco_read_current_n
spare_connect spare_g010_inv_2_0 A eco_read_current_n
spare_connect spare_g010_inv_2_0 Y eco_read_current_d
spare_connect spare_g010_dfrbpq_1_0 D eco_read_current_d
spare_connect spare_g010_dfrbpq_1_0 RESET_B $timer_reset
spare_connect spare_g010_dfrbpq_1_0 Q eco_read_current

net_create eco_queue_keep_n
net_create eco_queue_keep
spare_connect spare_g010_nand2_2_0 A smp_aligned
spare_connect spare_g010_nand2_2_0 B eco_read_current
spare_connect spare_g010_nand2_2_0 Y eco_queue_keep_n
spare_connect spare_g010_inv_2_1 A eco_queue_keep_n
spare_connect spare_g010_inv_2_1 Y eco_queue_keep

# QUEUE COUNT, GROUP 21
set old [d_net [lindex $queue_flops 0]]
net_create eco_queue_count0_n
net_create eco_queue_count0_d
spare_connect spare_g021_nand2_2_0 A $old
spare_connect spare_g021_nand2_2_0 B eco_queue_keep
spare_connect spare_g021_nand2_2_0 Y eco_queue_count0_n
spare_connect spare_g021_inv_2_0 A eco_queue_count0_n
spare_connect spare_g021_inv_2_0 Y eco_queue_count0_d
net_connect [lindex $queue_flops 0] D eco_queue_count0_d

set old [d_net [lindex $queue_flops 1]]
net_create eco_queue_count1_n
net_create eco_queue_count1_d
spare_connect spare_g021_nand2_2_1 A $old
spare_connect spare_g021_nand2_2_1 B eco_queue_keep
spare_connect spare_g021_nand2_2_1 Y eco_queue_count1_n
spare_connect spare_g021_inv_2_1 A eco_queue_count1_n
spare_connect spare_g021_inv_2_1 Y eco_queue_count1_d
net_connect [lindex $queue_flops 1] D eco_queue_count1_d

# The mux's A0 stays on its tie-low net, so X is A1 AND S
set old [d_net [lindex $queue_flops 2]]
net_create eco_queue_count2_d
spare_connect spare_g021_mux2_1_0 A1 $old
spare_connect spare_g021_mux2_1_0 S eco_queue_keep
spare_connect spare_g021_mux2_1_0 X eco_queue_count2_d
net_connect [lindex $queue_flops 2] D eco_queue_count2_d

# COLLECTING AND THE BUSY TERM, GROUP 30
set old [d_net $collecting_flop]
net_create eco_collecting_d
spare_connect spare_g030_mux2_1_0 A1 $old
spare_connect spare_g030_mux2_1_0 S eco_aligned
spare_connect spare_g030_mux2_1_0 X eco_collecting_d
net_connect $collecting_flop D eco_collecting_d

net_create eco_aligned_n
net_create eco_busy_keep
spare_connect spare_g030_inv_2_0 A eco_aligned
spare_connect spare_g030_inv_2_0 Y eco_aligned_n
spare_connect spare_g030_nand2_2_0 A [[[find_pin $collecting_flop Q] getNet] getName]
spare_connect spare_g030_nand2_2_0 B eco_aligned_n
spare_connect spare_g030_nand2_2_0 Y eco_busy_keep

# BUSY, GROUP 32
set old [d_net $busy_flop]
net_create eco_busy_d
spare_connect spare_g032_mux2_1_0 A1 $old
spare_connect spare_g032_mux2_1_0 S eco_busy_keep
spare_connect spare_g032_mux2_1_0 X eco_busy_d
net_connect $busy_flop D eco_busy_d

# CHIP EVENTS
# A second buffer in group 30 carries smp_aligned west to chip_done and north
# to symbol_end.
net_create eco_aligned_far
spare_connect spare_g030_buf_4_0 A eco_aligned
spare_connect spare_g030_buf_4_0 X eco_aligned_far

set old [d_net $chip_done_flop]
net_create eco_chip_done_d
spare_connect spare_g029_mux2_1_0 A1 $old
spare_connect spare_g029_mux2_1_0 S eco_aligned_far
spare_connect spare_g029_mux2_1_0 X eco_chip_done_d
net_connect $chip_done_flop D eco_chip_done_d

set old [d_net $last_symbol_end_flop]
net_create eco_last_symbol_end_n
net_create eco_last_symbol_end_d
spare_connect spare_g030_nand2_2_1 A $old
spare_connect spare_g030_nand2_2_1 B eco_aligned
spare_connect spare_g030_nand2_2_1 Y eco_last_symbol_end_n
spare_connect spare_g030_inv_2_1 A eco_last_symbol_end_n
spare_connect spare_g030_inv_2_1 Y eco_last_symbol_end_d
net_connect $last_symbol_end_flop D eco_last_symbol_end_d

# symbol_end's D net also feeds other logic, so only the flop's pin moves
set old [d_net $symbol_end_flop]
net_create eco_symbol_end_d
spare_connect spare_g052_mux2_1_0 A1 $old
spare_connect spare_g052_mux2_1_0 S eco_aligned_far
spare_connect spare_g052_mux2_1_0 X eco_symbol_end_d
net_connect $symbol_end_flop D eco_symbol_end_d
