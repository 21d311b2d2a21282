# ------------------------------------------------------------------
# equiv_dropped_copy.sed
# Netlist fault: one copy of lane 0's accept register is gone
# ------------------------------------------------------------------
/ \\g_lane\[0\]\.u_lane\.score_accept_q\[1\]\$_DFF_P_ /,/);$/d
