# CLOCKS
# Every clock is defined at its port with an explicit waveform, following
# "Clock definition and constraints: creating clocks, generated clocks, clock
# latency and uncertainty", section 1. No latency is set, because the tree is
# built from these ports and sign-off times the propagated clock.
create_clock -name core_clk -period 8.138 -waveform {0 4.069} [get_ports core_clk]
create_clock -name iq_clk -period 32.552 -waveform {0 16.276} [get_ports iq_clk]
create_clock -name apb_clk -period 20.0 -waveform {0 10.0} [get_ports apb_clk]

# Setup uncertainty is 3% of each period and hold uncertainty 50 ps, set apart
# as in "STA environment: clocks", section 1.2.
set_clock_uncertainty -setup 0.245 [get_clocks core_clk]
set_clock_uncertainty -setup 0.977 [get_clocks iq_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk iq_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk iq_clk apb_clk}]
}

# MODE
# Functional mode holds both test controls low, so every region gate follows
# its own enable and every reset passes through its synchroniser. From the
# clock tree on, the flow sets ::test_ports_free and leaves both controls
# free. Only then is scan_en buffered and are the shift paths between
# neighbouring scan flops repaired for hold.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# ELECTRICAL LIMITS
# The cell library's fanout limit of 8 binds clock nets too. Data slew and
# load are held below the library's limits (2.5 ns and 0.3 pF at the slow
# corner), so that placement and repair buffer long nets with room left for
# the routed wires. The clock-path slew allows for the slow corner, where a
# clock pin that meets 150 ps at typical reads about a third more.
set_max_fanout 8 [current_design]
set_max_transition 2.0 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
set_max_capacitance 0.25 [current_design]

# SAMPLE PORT, IQ_CLK
source /opt/signoff/sdc.tcl
set sample_ports [get_ports {smp_valid smp_data[*]}]
set outside [at_mean_arrival iq_clk]
set_input_delay {*}$outside -max 14.6 $sample_ports
set_input_delay {*}$outside -min 1.0 $sample_ports

# LINKS, CORE_CLK
set link_inputs [get_ports {ai_ready grant_ready path_ready maci_valid maci_data[*]}]
set link_outputs [get_ports {ai_valid ai_data[*] grant_valid grant_data[*] path_valid path_data[*] maci_ready}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 4.1 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 3.7 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# APB, APB_CLK
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 8.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 8.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# SCAN PORTS
# The scan ports get the shift-mode budget against their chain's clock, so
# every port is constrained here too.
foreach {clock chains} {iq_clk {0} apb_clk {1} core_clk {2 3 4 5 6 7}} {
  set outside [at_mean_arrival $clock]
  foreach chain $chains {
    set_input_delay {*}$outside -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}

# With scan_en low the scan inputs are never captured and the scan outputs
# show flops that carry no data in this mode, so neither is timed here. The
# shift mode times both against the test clock.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# Each reset port clears the stages of rst_sync in its own domain
# asynchronously, and only their retimed end reaches the domain. The path to
# the stages is bounded by the destination period so the release still lands
# within one cycle of skew, and it carries no hold check because the port may
# fall at any time.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 32.552 -ignore_clock_latency -from [get_ports iq_rst_n]
set_false_path -hold -from [get_ports iq_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# CROSSINGS
# The three clocks are asynchronous. Clock groups are avoided because they
# would leave the crossings unbounded ("STA environment: clocks", section 3),
# so each direction gets a data-path bound of one destination period with the
# clock latency ignored and no hold check. This covers the slot mark, the held
# configuration and status words with their toggles, the reset levels, and the
# write pointer of the sample buffer, whose Gray bound equals the core period.
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks iq_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks iq_clk] -to [get_clocks core_clk]
set_max_delay 8.138 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 32.552 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks iq_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks iq_clk]
set_max_delay 32.552 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks iq_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks iq_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks iq_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks iq_clk] -to [get_clocks apb_clk]

# The read pointer of the sample buffer crosses to iq_clk in Gray code. Its
# bits are bounded by the core period, not the iq period, so no two pointer
# steps are ever in flight together.
set read_pointer [get_cells {u_smp_buffer.read_gray*}]
set_max_delay 8.138 -ignore_clock_latency -from $read_pointer -to [get_clocks iq_clk]
