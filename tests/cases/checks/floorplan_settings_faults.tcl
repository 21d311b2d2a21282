# ------------------------------------------------------------------
# floorplan_settings_faults.tcl
# Layer setting one layer too high
# ------------------------------------------------------------------

set signal_layers    M2-M8
