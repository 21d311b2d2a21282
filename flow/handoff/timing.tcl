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

# ------------------------------------------------------------------
# Clock-to-output of the layout, for the read-back check
# ------------------------------------------------------------------

# The model carries no derates, so the layout is timed here without them.
unset_timing_derate

proc port_arrival {port side} {
  set ends [find_timing_paths -to $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  list [get_name [get_property $end startpoint_clock]] \
    [get_property [lindex [get_property $end points] end] arrival]
}

set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel [format "%-20s %-10s %9s %9s" port clock late_ps early_ps]
foreach port [get_ports -filter "direction == output" *] {
  set late  [port_arrival $port max]
  set early [port_arrival $port min]
  if {$late eq "" || $early eq ""} continue
  puts $channel [format "%-20s %-10s %9.2f %9.2f" [get_name $port] [lindex $late 0] [lindex $late 1] [lindex $early 1]]
}
close $channel
