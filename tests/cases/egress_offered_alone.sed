# ------------------------------------------------------------------
# egress_offered_alone.sed
# Egress offers a rank 0 word with nothing behind it
# ------------------------------------------------------------------
s/^\(  assign shown     = \)out_valid_q & (out_last_q | skid_valid_q);$/\1out_valid_q;/
