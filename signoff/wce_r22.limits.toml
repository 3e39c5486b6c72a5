kind = "block"
kit = "ihp-sg13g2"
cells = 68000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.06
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

# 165 MHz grade of the low-power compact derivative, in its 1620 x 1080 um outline: a 1920 x 1200
# sensor at 60 frames on 1080p60's line timing (2,200 clocks a line, 45 blanking lines) needs
# 164.34 MHz; the sign-off workload at the typical corner within 44.4 mW, the 148.5 MHz grade's
# 40 mW scaled by the clock, so that the energy of a tile does not rise
[[goal]]
figure = "die_area_um2"
max = 1750000

[[goal]]
figure = "power_mw"
max = 44.4
