# ------------------------------------------------------------------
# handoff_tight_input.sed
# Resolved constraints with one core input delay of 2 ns
# ------------------------------------------------------------------
0,/^set_input_delay [-0-9.]* -clock \[get_clocks {clk_core}\] -max /s//set_input_delay 2000.000 -clock [get_clocks {clk_core}] -max /
