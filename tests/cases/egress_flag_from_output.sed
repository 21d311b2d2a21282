# ------------------------------------------------------------------
# egress_flag_from_output.sed
# Egress TIE bit from the output register alone
# ------------------------------------------------------------------
s/^\(  assign m_tdata  = {out_data_q\[63\], \)out_data_q\[62\] | (skid_data_q\[62\] & ~out_last_q)\(, out_data_q\[61:0\]};\)$/\1out_data_q[62]\2/
