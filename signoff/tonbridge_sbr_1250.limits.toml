kind = "block"
kit = "asap7"
# speed grade 1250: the function, outline and pins of the 1.125 GHz part at 1.25 GHz (80 GS/s over 64)
# planned size 48,000 placed cells; the ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's macro power at 1.125 GHz, scaled to 1.25 GHz
[power]
macro_mw = { fakeregfile_64x64 = 1.12, fakeram7_256x32 = 2.0 }

# clk_core, 1.25 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# drivers and loads
[[timing.port]]
name = ["clk_core"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["west_*", "east_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# functional budgets in ns as at 1.125 GHz, since the delays outside the block do not shrink with its clock
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

[[timing.port]]
name = ["north_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.445]

# scan shift budgets
[[timing.port]]
name = ["west_*", "east_*"]
modes = ["shift"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_output_samples_per_cycle"
min = 4.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# two 64x64 two-port and two 256x32 SRAMs
[[goal]]
figure = "macro_area_um2"
min = 1170.0

# the outline of the 1.125 GHz part, so that either grade fills the same array pitch
[[goal]]
figure = "die_area_um2"
max = 12948.0
