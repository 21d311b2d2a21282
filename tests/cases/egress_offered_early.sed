# ------------------------------------------------------------------
# egress_offered_early.sed
# Egress TVALID before rank 1 is held
# ------------------------------------------------------------------
s/^\(  assign m_tvalid = \)shown;$/\1out_valid_q;/
