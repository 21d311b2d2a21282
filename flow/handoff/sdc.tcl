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
# The timer then gives each path back the pessimism of the clock path that
# its register shares with the reference, which a plain delay cannot carry.
# Each delay gives back the smallest such credit among its port's paths, so
# the constraints are never looser than the source, and equal to it at the
# paths that share least of the tree with the reference.
proc reference_arrival {pin side} {
  global arrivals
  if {![info exists arrivals($pin,$side)]} {
    set arrivals($pin,$side) [get_property [get_pins $pin] arrival_${side}_rise]
  }
  return $arrivals($pin,$side)
}

# The paths of a port reach every register at their far end. A count at
# the cap could leave one out, so it stops the step.
set path_cap 100000
array set credits {}
proc port_credit {port side} {
  global credits path_cap
  set key [get_full_name $port],$side
  if {[info exists credits($key)]} {
    return $credits($key)
  }
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $side -group_path_count $path_cap -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $side -group_path_count $path_cap \
                 -endpoint_path_count $path_cap -unique_paths_to_endpoint]
  }
  if {[llength $paths] >= $path_cap} {
    error "sdc: [get_full_name $port] has $path_cap paths or more, too many to find its credit"
  }
  set credit ""
  foreach path $paths {
    set pessimism [expr {abs([$path crpr]) * 1e12}]
    if {$credit eq "" || $pessimism < $credit} {
      set credit $pessimism
    }
  }
  set credits($key) [expr {$credit eq "" ? 0.0 : $credit}]
  return $credits($key)
}

set pattern {^(set_(input|output)_delay) ([-0-9.]+) (.*) -(min|max) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] \[get_ports \{([^\}]*)\}\]$}

set channel_in  [open $referenced]
set channel_out [open $views/$name.sdc w]
while {[gets $channel_in line] >= 0} {
  if {[regexp $pattern $line -> command direction delay clock side middle pin port]} {
    set late    [expr {($direction eq "input") == ($side eq "max")}]
    set arrival [reference_arrival $pin [expr {$late ? "max" : "min"}]]
    set credit  [port_credit [get_ports $port] $side]
    set shift   [expr {$late ? $arrival - $credit : $arrival + $credit}]
    set delay   [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    set line    [format "%s %.3f %s -%s %s\[get_ports {%s}\]" $command $delay $clock $side $middle $port]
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

foreach key [lsort [array names credits]] {
  lassign [split $key ,] port side
  puts $channel [format "credit %s %s %.3f" $port $side $credits($key)]
}

foreach port [get_ports -filter "direction != inout" *] {
  puts $channel "port [get_name $port] [port_slack $port max] [port_slack $port min]"
}
close $channel
