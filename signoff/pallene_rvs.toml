# ------------------------------------------------------------------
# pallene_rvs.toml
# Sign-off configuration of the solver block
# ------------------------------------------------------------------

include = ["signoff/pallene_rvs.limits.toml", "signoff/pallene_rvs_power.toml"]
design  = "design.json"

# ------------------------------------------------------------------
# Build products
# ------------------------------------------------------------------

[files]
synth = "build/synth/pallene_rvs.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pallene_rvs_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pallene_rvs_shift.sdc"]

# ------------------------------------------------------------------
# Test port budgets
# ------------------------------------------------------------------

# scan_in and scan_out are parked in func mode; the 400 ps budget
# keeps the ports timed there without bounding a real path
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# every port in shift mode, at 40% of the 10 ns shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------
# Scan added by the layout flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
