# Raycaster sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x256 = 6.0

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Functional port budgets
[[timing.port]]
name = ["ray_*", "hit_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Sustained sampling rate on cache hits
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# Outline frozen with the RTL: 221.562 x 208.440 um die, 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 46182.4
