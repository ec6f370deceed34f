name,figure,value
cedch,bench_handoffs_per_slot,1
cedch,bench_power_from_ns,536571
cedch,bench_power_to_ns,4.66989e+06
cedch,bench_updates_per_cycle,8
cedch,cell_area_um2,2.00993e+06
cedch,core_area_um2,6.09543e+06
cedch,core_aspect,1.40005
cedch,die_area_um2,6.2042e+06
cedch,excepted_endpoints,1023
cedch,exceptions,25
cedch,hold_slack_ns,0.046159
cedch,max_delays_ns,60.69
cedch,period_ns,8.138
cedch,power_mw,127.881
cedch,setup_slack_ns,0.064102
cedch,synth_cells,80028
cedch,timed_endpoints,72430
cedch,wire_length_um,6.93526e+06
