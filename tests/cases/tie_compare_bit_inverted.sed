# ------------------------------------------------------------------
# tie_compare_bit_inverted.sed
# Tie score compare with bit 4 as XOR, not XNOR
# ------------------------------------------------------------------
s/^\(             & \)(field_score_q\[0\] == field_score_q\[1\]);$/\1(\&(~(field_score_q[0] ^ field_score_q[1]) ^ 16'h0010));/
