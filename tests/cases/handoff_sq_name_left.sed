# ------------------------------------------------------------------
# handoff_sq_name_left.sed
# Timing model whose cell keeps the layout's name
# ------------------------------------------------------------------
s/cell ("pallene_rvs_sq")/cell ("pallene_rvs")/
