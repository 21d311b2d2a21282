# ------------------------------------------------------------------
# path.tcl
# One setup path on a given SPEF, pin by pin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set corner [string toupper $::env(HANDOFF_CORNER)]

load_layout $corner
read_spef $::env(PATH_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The first session takes its worst setup endpoint and writes its name,
# and a later one reports the path to that endpoint.
set end_file $::env(PATH_ENDPOINT_FILE)
if {[file exists $end_file]} {
  set channel [open $end_file]
  set name [string trim [read $channel]]
  close $channel
} else {
  set worst ""
  foreach path [find_timing_paths -path_delay max -sort_by_slack] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set name [get_full_name [get_property $worst endpoint]]
  set channel [open $end_file w]
  puts $channel $name
  close $channel
}
report_checks -path_delay max -to [get_pins $name] -format full_clock_expanded \
  -fields {cap slew input_pins nets fanout} -digits 2 > $::env(PATH_REPORT)
