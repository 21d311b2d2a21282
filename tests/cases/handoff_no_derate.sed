# ------------------------------------------------------------------
# handoff_no_derate.sed
# Session constraints without the on-chip-variation derates
# ------------------------------------------------------------------
/^set_timing_derate/d
