# ------------------------------------------------------------------
# stage_timing.tcl
# Load a layout and write the lane stage table
# ------------------------------------------------------------------

set_thread_count $::env(STAGE_THREADS)

# ------------------------------------------------------------------
# Libraries and layout
# ------------------------------------------------------------------

foreach lef $::env(STAGE_LEFS) {
  read_lef $lef
}
foreach lib $::env(STAGE_LIBS) {
  read_liberty $lib
}
read_def $::env(STAGE_DEF)
read_sdc $::env(STAGE_SDC)

# ------------------------------------------------------------------
# Parasitics and clocks
# ------------------------------------------------------------------

if {$::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
} else {
  source $::env(STAGE_RC)
  estimate_parasitics -placement
}

# Before the clock tree each clock is one huge net, so a placed layout is
# timed with ideal clocks.
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] stage_delays.tcl]
