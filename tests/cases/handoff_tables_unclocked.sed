# ------------------------------------------------------------------
# handoff_tables_unclocked.sed
# Session figures with one register left without a clock
# ------------------------------------------------------------------
0,/^sink clk_core register /s/^\(sink clk_core register [^ ]*\) [^ ]* [^ ]*$/\1 inf -inf/
