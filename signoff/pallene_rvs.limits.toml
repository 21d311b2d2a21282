# ------------------------------------------------------------------
# pallene_rvs.limits.toml
# Sign-off limits of the specification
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

# outline frozen at RTL freeze: 238.140 x 159.570 um, 3:2 at 54%
[[goal]]
figure = "die_area_um2"
min    = 37999.0
max    = 38001.0
