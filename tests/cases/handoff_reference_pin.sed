# ------------------------------------------------------------------
# handoff_reference_pin.sed
# Resolved constraints with one budget still on a reference register
# ------------------------------------------------------------------
0,/^set_input_delay .* -max /s/ -max / -max -reference_pin [get_pins {u_egress.out_valid_q$_DFFE_PP_\/CLK}] /
