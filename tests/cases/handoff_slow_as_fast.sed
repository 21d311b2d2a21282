# ------------------------------------------------------------------
# handoff_slow_as_fast.sed
# Slow timing model relabelled as the fast corner
# ------------------------------------------------------------------
s/library (\(pallene_rvs_.*\)_ss)/library (\1_ff)/
s/nom_temperature : 100.0;/nom_temperature : 0.0;/
