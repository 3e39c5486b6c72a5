kind = "block"
kit = "ihp-sg13g2"
cells = 68000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.7

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.6, 0.6]

# functional port budgets
[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# shift mode, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drive and load, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# one kernel step every 36 / lanes cycles, 144 multiply-accumulates a step, with the 9 lanes
# chosen at the trial synthesis
[[goal]]
figure = "bench_macs_per_cycle"
min = 36.0

[[goal]]
figure = "bench_latency_cycles"
max = 40

# low-power release of the compact derivative: its 1620 x 1080 um outline, and the workload at the
# typical corner within the 40 mW that the cost-reduced chip budgets for the engine, 8.7% below
# release 2.0's base revision (43.82 mW) and 11.3% below its second revision (45.10 mW)
[[goal]]
figure = "die_area_um2"
max = 1750000

[[goal]]
figure = "power_mw"
max = 40.0
