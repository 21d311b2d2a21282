# ------------------------------------------------------------------
# floorplan_settings.tcl
# Layer setting beside the floorplan check cases
# ------------------------------------------------------------------

set signal_layers    M2-M7
