# ------------------------------------------------------------------
# pallene_rvs.toml
# Sign-off configuration of the 1.125 GHz grade
# ------------------------------------------------------------------

include = ["signoff/pallene_rvs.limits.toml", "signoff/pallene_rvs_power.toml",
           "signoff/pallene_rvs_common.toml"]
# design.json with clk_core at 889 ps, written by make design-1125
design  = "build/design_1125.json"

# ------------------------------------------------------------------
# Build products
# ------------------------------------------------------------------

[files]
synth = "build/synth/pallene_rvs.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

# SDC_GRADE selects the grade's period and stream budgets in the
# functional constraints
[[mode]]
name = "func"
sdc  = ["constraints/pallene_rvs_func.sdc"]
vars = { SDC_GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/pallene_rvs_shift.sdc"]
