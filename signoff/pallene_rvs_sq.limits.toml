# ------------------------------------------------------------------
# pallene_rvs_sq.limits.toml
# Sign-off limits of the square-outline derivative at 1.125 GHz
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                        # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 3.0                     # per rail

# clocks
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_apb"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# port budgets
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# SRAM power estimates
[power]
macro_mw.fakeram7_64x256 = 3.5
macro_mw.fakeram7_128x64 = 2.0

# throughput and macros
[[goal]]
figure = "bench_cycles_per_pixel"
max    = 17.5

[[goal]]
figure = "pixel_rate_mpixels_per_s"
value  = "1125.0 / bench_cycles_per_pixel"
min    = 64.0

[[goal]]
figure = "macro_area_um2"
min    = 9697.0

# power at TT on the workload, within the block's budget
[[goal]]
figure = "power_mw"
max    = 65.0

# outline of the derivative: a square slot of the released outline's
# area, 194.94 x 194.94 um (714 rows of 0.27 um inside a 1.08 um margin)
[[goal]]
figure = "die_area_um2"
min    = 37978.0
max    = 38025.0

[[goal]]
figure = "die_width_um"
min    = 194.88
max    = 195.00

[[goal]]
figure = "die_height_um"
min    = 194.88
max    = 195.00
