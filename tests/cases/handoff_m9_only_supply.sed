# ------------------------------------------------------------------
# handoff_m9_only_supply.sed
# LEF abstract with the VDD pin on M9 alone
# ------------------------------------------------------------------
/^  PIN VDD$/,/^  END VDD$/s/LAYER M8 ;/LAYER M9 ;/
