# ------------------------------------------------------------------
# handoff_tables_no_apb.sed
# Session figures without clk_apb's register sinks
# ------------------------------------------------------------------
/^sink clk_apb register /d
