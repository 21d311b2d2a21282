# ------------------------------------------------------------------
# egress_load_without_offer.sed
# Egress output register loads on TREADY alone
# ------------------------------------------------------------------
s/^\(  assign load_out  = ~out_valid_q | \)(shown & m_tready);$/\1m_tready;/
