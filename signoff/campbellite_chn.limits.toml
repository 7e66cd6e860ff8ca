# Campbellite-CHN: the specification's limits for the hard macro

kind = "block"
kit = "ihp-sg13g2"

# planned about 32,000 cells; ceiling at twice that
cells = 64000

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets by interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# throughput: one input every 256/LANES cycles, one channel sample every 128/LANES
[[goal]]
figure = "input_interval_lanes"
value = "bench_cycles_per_input * bench_lanes"
max = 256

[[goal]]
figure = "output_interval_lanes"
value = "bench_cycles_per_output * bench_lanes"
max = 128

# outline fixed at RTL freeze: L of 1668 x 1112 um bounding box (1.5:1),
# sized so that the synthesised cells with scan flops fill 52% of the core
# that macros and halos leave free
[[goal]]
figure = "die_area_um2"
max = 1854816
