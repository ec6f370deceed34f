kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# FUNCTIONAL CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.245]

[[timing.clock]]
name = ["iq_clk"]
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.977]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# TEST CLOCK

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# FUNCTIONAL PORTS

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [1.0, 14.6]

[[timing.port]]
name = ["apb_p*", "apb_irq"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["path_*", "ai_*", "grant_*", "maci_*"]
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 3.7]

# SHIFT PORTS

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# THROUGHPUT

[[goal]]
figure = "bench_updates_per_cycle"
min = 8.0

[[goal]]
figure = "bench_handoffs_per_slot"
min = 1.0

# OUTLINE
# Frozen with the RTL: 53% utilization of cells and SRAMs at 1.4:1.

[[goal]]
figure = "die_area_um2"
max = 6204300

[[goal]]
figure = "core_aspect"
value = "core_width_um / core_height_um"
min = 1.39
max = 1.41
