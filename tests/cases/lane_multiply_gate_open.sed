# ------------------------------------------------------------------
# lane_multiply_gate_open.sed
# Each lane's multiply gate opens for every active cycle, pairing or not
# ------------------------------------------------------------------
s/\.enable    (in_active & in_pair),/.enable    (in_active \& 1'b1),/
