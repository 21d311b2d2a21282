# ------------------------------------------------------------------
# pallene_rvs_sq.toml
# Sign-off configuration of the square-outline derivative
# ------------------------------------------------------------------

include = ["signoff/pallene_rvs_sq.limits.toml", "signoff/pallene_rvs_sq_power.toml",
           "signoff/pallene_rvs_common.toml"]
# design.json with clk_core at 889 ps, written by make design-1125
design  = "build/design_1125.json"

# ------------------------------------------------------------------
# Build products
# ------------------------------------------------------------------

# The derivative keeps the top module pallene_rvs; only its hand-off views
# take the name pallene_rvs_sq.
[files]
synth = "build/synth/pallene_rvs.v"
def   = "build/flow_sq/final.def"
gds   = "build/flow_sq/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# the 1.125 GHz functional constraints, as for the released block
[[mode]]
name = "func"
sdc  = ["constraints/pallene_rvs_func.sdc"]
vars = { SDC_GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/pallene_rvs_shift.sdc"]
