# ------------------------------------------------------------------
# sdc.tcl
# Functional constraints of the block, resolved
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_layout SS
read_spef $::env(HANDOFF_SPEF)

# The port budgets refer to a register near the tree's mean arrival, which
# is chosen here at SS and written out by name.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 3 $views/$top.sdc

# worst slacks for the read-back check
set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel [format "setup_ps %.3f" [worst_slack -max]]
puts $channel [format "hold_ps  %.3f" [worst_slack -min]]
close $channel
