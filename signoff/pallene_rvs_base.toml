# ------------------------------------------------------------------
# pallene_rvs_base.toml
# Sign-off configuration of the base layout with spare cells
# ------------------------------------------------------------------

include = ["signoff/pallene_rvs.limits.toml", "signoff/pallene_rvs_power.toml",
           "signoff/pallene_rvs_common.toml"]
design  = "design.json"

# ------------------------------------------------------------------
# Build products
# ------------------------------------------------------------------

[files]
synth = "build/synth/pallene_rvs.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"
