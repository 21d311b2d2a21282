# ------------------------------------------------------------------
# report_endpoints.tcl
# Setup slack of each placed endpoint below a bound
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage $::env(ENDPOINT_STAGE)
estimate_parasitics -placement

# Clocks are ideal here, before the tree. The libraries' unit is the ps,
# and the table takes the sign-off report's columns, in ns, so that one
# script groups both.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $::env(ENDPOINT_BOUND_PS)]

set table [open $::env(ENDPOINT_TABLE) w]
foreach path $paths {
  set slack [get_property $path slack]
  set end   [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $table [join [list slack max setup 0 [format %.6f [expr {$slack / 1000.0}]] $end $start] "\t"]
}
close $table

puts "report_endpoints: [llength $paths] endpoints below $::env(ENDPOINT_BOUND_PS) ps"
