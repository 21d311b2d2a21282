# ------------------------------------------------------------------
# sdc.tcl
# Constraints of one mode and corner, budgets resolved
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set mode   $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set name   ${top}_${mode}_[string tolower $corner]

load_layout $corner
read_spef $::env(HANDOFF_SPEF)

# The port budgets refer to a register near the tree's mean arrival, which
# is chosen here and written out by name first.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set referenced [file rootname $::env(HANDOFF_FIGURES)]_referenced.sdc
write_sdc -digits 3 $referenced

# ------------------------------------------------------------------
# Budgets as plain delays at the ports
# ------------------------------------------------------------------

# Each delay moves by the reference register's clock arrival: the late one
# for an input's maximum and an output's minimum, the early one otherwise.
# The constraints so lose the reconvergence credit between the reference
# and the capturing register, and are never looser than the source.
proc reference_arrival {pin side} {
  global arrivals
  if {![info exists arrivals($pin,$side)]} {
    set arrivals($pin,$side) [get_property [get_pins $pin] arrival_${side}_rise]
  }
  return $arrivals($pin,$side)
}

set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] ?(.*)$}

set channel_in  [open $referenced]
set channel_out [open $views/$name.sdc w]
while {[gets $channel_in line] >= 0} {
  if {[regexp $pattern $line -> command direction delay clock side middle pin ports]} {
    set late [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [reference_arrival $pin [expr {$late ? "max" : "min"}]]
    set delay [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set line [format "%s %.3f %s -%s %s%s" $command $delay $clock $side $middle $ports]
  }
  puts $channel_out $line
}
close $channel_in
close $channel_out

# ------------------------------------------------------------------
# Figures for the read-back check
# ------------------------------------------------------------------

proc port_slack {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $from $port -path_delay $side]
  if {![llength $ends]} {
    return "-"
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel [format "worst %.3f %.3f" [worst_slack -max] [worst_slack -min]]

# The spread between a reference's early and late arrival bounds the
# credit that the plain delays give up.
set spread 0.0
foreach key [array names arrivals *,max] {
  set pin [lindex [split $key ,] 0]
  set spread [expr {max($spread, [reference_arrival $pin max] - [reference_arrival $pin min])}]
  puts $channel [format "reference %s %.3f %.3f" $pin [reference_arrival $pin min] [reference_arrival $pin max]]
}
puts $channel [format "spread %.3f" $spread]

foreach port [get_ports -filter "direction != inout" *] {
  puts $channel "port [get_name $port] [port_slack $port max] [port_slack $port min]"
}
close $channel
