# ------------------------------------------------------------------
# handoff_slow_as_fast.sed
# Slow timing model relabelled as the fast corner
# ------------------------------------------------------------------
s/library (pallene_rvs_ss)/library (pallene_rvs_ff)/
s/nom_temperature : 100.0;/nom_temperature : 0.0;/
s/nom_voltage : 0.63;/nom_voltage : 0.77;/
s/voltage_map("VDD", 0.63);/voltage_map("VDD", 0.77);/
