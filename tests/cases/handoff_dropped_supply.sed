# ------------------------------------------------------------------
# handoff_dropped_supply.sed
# LEF abstract that lacks the VSS supply pin
# ------------------------------------------------------------------
/^  PIN VSS$/,/^  END VSS$/d
