# ------------------------------------------------------------------
# tie_compare_bit_dropped.sed
# Tie score compare without bit 11
# ------------------------------------------------------------------
s/^\(             & \)(field_score_q\[0\] == field_score_q\[1\]);$/\1({field_score_q[0][15:12], field_score_q[0][10:0]} == {field_score_q[1][15:12], field_score_q[1][10:0]});/
