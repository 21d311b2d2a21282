# ------------------------------------------------------------------
# pallene_rvs.toml
# Sign-off configuration of the block after the functional ECO
# ------------------------------------------------------------------

include = ["signoff/pallene_rvs.limits.toml", "signoff/pallene_rvs_power.toml",
           "signoff/pallene_rvs_common.toml"]
design  = "build/eco/design.json"

# ------------------------------------------------------------------
# Build products
# ------------------------------------------------------------------

# the new RTL's synthesis, and the base layout with the ECO
[files]
synth = "build/eco/synth/pallene_rvs.v"
def   = "build/eco/flow/final.def"
gds   = "build/eco/flow/final.gds"

# ------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the change of function is built from spare cells placed in the base, so that only metal and via masks change"
