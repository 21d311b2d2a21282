# ------------------------------------------------------------------
# bank_read_every_cycle.sed
# Bank C1 reads in every cycle it is selected
# ------------------------------------------------------------------
/\.read_enable   (read_enable & (read_bank\[s\] == 1'(b))),/s/(read_enable & /(((s == 2) \&\& (b == 1) ? 1'b1 : read_enable) \& /
