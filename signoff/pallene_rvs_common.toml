# ------------------------------------------------------------------
# pallene_rvs_common.toml
# Sign-off settings shared by both speed grades
# ------------------------------------------------------------------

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
# Own bench of the clock gates
# ------------------------------------------------------------------

# Counts each clock gate's edges against the specification's access, load
# and pairing counts, and resets the core for one cycle in mid-traffic.
# It catches enables stuck open and lost resets of the stage valid bits,
# which the testbench's outputs cannot show.
[[extra_bench]]
top       = "tb_clock_gates"
files     = ["tests/clock_gates/clock_gates_pkg.sv", "tests/clock_gates/clock_gates_probe.sv",
             "tests/clock_gates/tb_clock_gates.sv"]
plusargs  = ["+test=clock_gates"]
timescale = "1ns/1ps"

# ------------------------------------------------------------------
# Scan added by the layout flow
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after the floorplan"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_pstrb[3]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
  "s_axis_a_tdata[60]",
  "s_axis_a_tdata[61]",
  "s_axis_a_tdata[62]",
  "s_axis_a_tdata[63]",
  "s_axis_b_tdata[60]",
  "s_axis_b_tdata[61]",
  "s_axis_b_tdata[62]",
  "s_axis_b_tdata[63]",
  "s_axis_c_tdata[60]",
  "s_axis_c_tdata[61]",
  "s_axis_c_tdata[62]",
  "s_axis_c_tdata[63]",
]
reason = "spare bits of the interface specification: byte-address bits and the fourth byte lane of APB, write data above the widest 18-bit register, and bits 63:60 of each ingress beat"

# ------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_q", "u_config_sync.ack_q", "u_config_sync.shadow_q[0]",
          "g_slope[*].u_ingress.flags_q", "u_frame_ctrl.mismatch_q"]
reason = "commit request and acknowledge levels, the core's enable and the sticky status flags, each a level held for many cycles, through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.transfer_q"]
to     = ["u_config_sync.shadow_q"]
reason = "the transfer set changes only while the handshake is idle, and the core loads it only on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own clock domain by a two-stage synchronizer"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"
