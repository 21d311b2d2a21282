# ------------------------------------------------------------------
# timing.tcl
# Liberty timing model of the block at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set corner [string toupper $::env(HANDOFF_CORNER)]
set suffix [string tolower $corner]

load_layout $corner
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# the SDC measures port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

write_timing_model -library_name ${top}_$suffix -cell_name $top $views/${top}_$suffix.lib

