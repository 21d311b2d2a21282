# ------------------------------------------------------------------
# stage_active_unreset.sed
# Predict stage valid bit without its reset
# ------------------------------------------------------------------
s/^\(      pred_active_q <= \)1'b0;$/\1mul_active_q;/
