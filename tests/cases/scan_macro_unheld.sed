# ------------------------------------------------------------------
# scan_macro_unheld.sed
# Bank B0 macro selected and written in every cycle
# ------------------------------------------------------------------
/^ fakeram7_64x256 \\g_slope\[1\]\.g_bank\[0\]\.u_bank\.u_macro /,/;$/{
  s/\.we_in([^)]*)/.we_in(1'b1)/
  s/\.ce_in([^)]*)/.ce_in(1'b1)/
}
