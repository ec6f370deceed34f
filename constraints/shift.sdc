# CLOCKS
# The tester drives one 25 MHz clock into all three clock ports while the
# chains shift. Each port keeps its functional clock name, so paths and
# reports line up with func, and the three clocks are synchronous, as in
# "Clock definition and constraints: creating clocks, generated clocks, clock
# latency and uncertainty", section 1.
create_clock -name core_clk -period 40.0 -waveform {0 20.0} [get_ports core_clk]
create_clock -name iq_clk -period 40.0 -waveform {0 20.0} [get_ports iq_clk]
create_clock -name apb_clk -period 40.0 -waveform {0 20.0} [get_ports apb_clk]

# Setup uncertainty is 3% of the test period and hold uncertainty 50 ps
# ("STA environment: clocks", section 1.2).
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk iq_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk iq_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk iq_clk apb_clk}]
}

# MODE
# Shift holds scan_en and test_mode high, so every flop takes its scan input,
# every region gate is open and every reset comes straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# SCAN PORTS
# Chain 0 shifts on iq_clk, chain 1 on apb_clk and chains 2 to 7 on core_clk.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival iq_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0]}]

set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[1]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[1]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[1]}]

set core_scan_in [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max 10.0 $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_input_delay {*}$outside -max 10.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# FUNCTIONAL PORTS
# The other ports keep their functional clock and get the same 10 ns, so no
# input or output is left untimed in shift.
set_input_delay {*}$outside -max 10.0 [get_ports {core_rst_n ai_ready grant_ready path_ready maci_valid maci_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {core_rst_n ai_ready grant_ready path_ready maci_valid maci_data[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {ai_valid ai_data[*] grant_valid grant_data[*] path_valid path_data[*] maci_ready}]
set_output_delay {*}$outside -min 0.0 [get_ports {ai_valid ai_data[*] grant_valid grant_data[*] path_valid path_data[*] maci_ready}]

set outside [at_mean_arrival iq_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {iq_rst_n smp_valid smp_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {iq_rst_n smp_valid smp_data[*]}]

set outside [at_mean_arrival apb_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
