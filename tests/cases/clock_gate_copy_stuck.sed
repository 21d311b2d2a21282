# ------------------------------------------------------------------
# clock_gate_copy_stuck.sed
# Configuration copy gates open in every cycle
# ------------------------------------------------------------------
s/^\(  assign copy_load = \)|load_q;$/\11'b1;/
