# ------------------------------------------------------------------
# handoff_hold_falling.sed
# Timing model with every hold check on the falling clock edge
# ------------------------------------------------------------------
s/timing_type : hold_rising;/timing_type : hold_falling;/
