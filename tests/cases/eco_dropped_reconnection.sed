# ------------------------------------------------------------------
# eco_dropped_reconnection.sed
# ECO patch fault: its first reconnection is left out
# ------------------------------------------------------------------

0,/"old_net": /{/"old_net": /d}
