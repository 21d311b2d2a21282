# ------------------------------------------------------------------
# handoff_deep_tree.sed
# Timing model with 1 ns more on the longest clock tree path
# ------------------------------------------------------------------
/timing_type : max_clock_tree_path;/,/values("/s/values("/values("1/
