# ------------------------------------------------------------------
# handoff_slower_clock.sed
# Resolved constraints with clk_core at 900 ps
# ------------------------------------------------------------------
s/create_clock -name clk_core -period [0-9.]*/create_clock -name clk_core -period 900.000/
