# ------------------------------------------------------------------
# check_sdc.tcl
# Read-back check of the resolved constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_layout SS
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

set channel [open $::env(CHECK_SOURCE)]
set source  [read $channel]
close $channel

set failures {}
foreach {check side} {setup max hold min} {
  set written [worst_slack -$side]
  set given   [dict get $source ${check}_ps]
  puts [format "check_sdc: worst %s slack %.3f ps, %.3f from the source constraints" $check $written $given]
  if {abs($written - $given) > 0.01} {
    lappend failures "worst $check slack differs from the source constraints'"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_sdc: FAIL $failure"
  }
  exit 1
}
puts "check_sdc: PASS $::env(CHECK_SDC)"
