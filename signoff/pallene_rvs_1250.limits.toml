# ------------------------------------------------------------------
# pallene_rvs_1250.limits.toml
# Sign-off limits of the 1.25 GHz speed grade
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
period_ns      = 0.800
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

# port budgets: ingress 65% and egress 45% of the core period
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]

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

# throughput: four lanes, 16 cycles a pixel at 1.25 GHz
[[goal]]
figure = "bench_cycles_per_pixel"
max    = 16.0

[[goal]]
figure = "pixel_rate_mpixels_per_s"
value  = "1250.0 / bench_cycles_per_pixel"
min    = 78.0

# power at TT on the workload, within the block's budget
[[goal]]
figure = "power_mw"
max    = 65.0

# all seven SRAM macros
[[goal]]
figure = "macro_area_um2"
min    = 9697.0

# outline of the 1.125 GHz grade, kept so that the grade drops in
# 238.140 x 159.570 um
[[goal]]
figure = "die_area_um2"
min    = 37999.0
max    = 38001.0
