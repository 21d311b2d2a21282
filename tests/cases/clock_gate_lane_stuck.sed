# ------------------------------------------------------------------
# clock_gate_lane_stuck.sed
# Lane 2 multiply gate enable stuck at 1
# ------------------------------------------------------------------
s/^\(  parameter int ACCEPT_COPIES = 1\)$/\1,\n  parameter bit MULTIPLY_STUCK = 1'b0/
s/^\(    \.enable    \)(in_active & in_pair),$/\1(in_active \& in_pair | MULTIPLY_STUCK),/
s/^\(    pallene_lane #(\.ACCEPT_COPIES(COPIES)\)) u_lane ($/\1, .MULTIPLY_STUCK(l == 2)) u_lane (/
