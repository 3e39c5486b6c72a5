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

# compact derivative: the same function in a 3:2 outline at least 12.6% smaller than the
# 1806 x 1204 um of the released layouts, at most 1688 x 1125 um
[[goal]]
figure = "die_area_um2"
max = 1900000
