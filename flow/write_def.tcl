# ------------------------------------------------------------------
# write_def.tcl
# Placed DEF for the early sign-off checks
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $results/5_scan_stitch.odb
write_def $::env(PLACED_DEF)
