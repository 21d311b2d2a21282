# ------------------------------------------------------------------
# handoff_tree_expression.sed
# Resolved constraints that measure the tree again for a budget
# ------------------------------------------------------------------
/^current_design/a\
set core_outside [at_mean_arrival clk_core]
