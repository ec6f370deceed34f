# BUFFER IN FRONT OF ONE LOAD
net_create eco_trial_buffered
net_disconnect _166560_ B
spare_connect spare_g000_buf4_0 A _098144_
spare_connect spare_g000_buf4_0 X eco_trial_buffered
net_connect _166560_ B eco_trial_buffered

# NAND2 ON TWO NETS, OUTPUT UNLOADED
spare_connect spare_g000_nand2_0 A _098132_
spare_connect spare_g000_nand2_0 B _098155_
