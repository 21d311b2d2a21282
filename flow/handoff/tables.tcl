# ------------------------------------------------------------------
# tables.tcl
# Clock and path figures of the hand-off views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set mode    $::env(TABLES_MODE)
set corner  [string toupper $::env(TABLES_CORNER)]
set name    ${view_top}_${mode}_[string tolower $corner]
set figures $::env(TABLES_FIGURES)

# The clock arcs of the kit's ICG cells hold a when condition on ENA and
# SE, with which OpenSTA passes no rising edge once SE is held at 1. Shift
# mode would then leave every gated register without a clock, so the
# session reads the sequential libraries without that condition.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set conditions_dropped 0
foreach lib [corner_libraries $corner] {
  if {[file extension $lib] eq ".lib"} {
    set channel_in [open $lib]
    set text [read $channel_in]
    close $channel_in
    set dropped [string map [list $gate_condition ""] $text]
    set count [expr {([string length $text] - [string length $dropped]) / [string length $gate_condition]}]
    if {$count} {
      set lib [file rootname $figures]_[file tail $lib]
      set channel_out [open $lib w]
      puts -nonewline $channel_out $dropped
      close $channel_out
      incr conditions_dropped $count
    }
  }
  read_liberty $lib
}
read_verilog $views/$view_top.v
link_design $view_top
read_spef $views/$view_top.spef

set channel [open $figures.part w]
puts $channel "session $mode $corner"
puts $channel "conditions_dropped $conditions_dropped"
foreach lib [get_libs *] {
  puts $channel "library [get_name $lib]"
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# Drivers without parasitics are allowed only on nets that reach no load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded      0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> driver]} continue
  incr unannotated
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net  [get_nets -quiet -of_objects $pin]
    set self 1
  } else {
    set net  [get_nets -quiet $driver]
    set self 0
  }
  if {$net eq "" || $net eq "NULL"} continue
  set sinks [expr {[llength [get_pins -quiet -of_objects $net]] - $self}]
  if {$sinks > 0 || [llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]]} {
    incr loaded
    puts $channel "unannotated_loaded $driver"
  }
}
regexp {Found (\d+) unannotated drivers} $annotation -> reported
puts $channel "unannotated $reported $unannotated $loaded"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The clock pins keep the shipped constraints' driving cell, which no
# command removes. The session therefore reads the constraints without it,
# times the clocks for an ideal edge without derate, and then adds the
# driving cell and the derates again.
set source_sdc $views/$name.sdc
set held_lines {}
set read_lines {}
set channel_in [open $source_sdc]
while {[gets $channel_in line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{?(clk_core|clk_apb)\}?\]\s*$} $line]} {
    lappend held_lines $line
    continue
  }
  if {[regexp {^set_timing_derate } $line]} {
    lappend held_lines $line
  }
  lappend read_lines $line
}
close $channel_in

set ideal_sdc [file rootname $figures]_ideal.sdc
set held_sdc  [file rootname $figures]_held.sdc
set channel_out [open $ideal_sdc w]
puts $channel_out [join $read_lines \n]
close $channel_out
set channel_out [open $held_sdc w]
puts $channel_out [join $held_lines \n]
close $channel_out

read_sdc $ideal_sdc
unset_timing_derate
worst_slack -max
puts $channel "held [llength $held_lines] [llength [lsearch -all -regexp $held_lines {^set_driving_cell}]]"

# ------------------------------------------------------------------
# Clock latency for an ideal edge, without derate
# ------------------------------------------------------------------

set macros {}
foreach lib [get_libs fakeram*] {
  foreach cell [get_lib_cells [get_name $lib]/*] {
    lappend macros [get_name $cell]
  }
}

proc is_macro {pin} {
  global macros
  expr {[get_property [get_cells -of_objects $pin] ref_name] in $macros}
}

foreach clock {clk_core clk_apb} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    set kind [expr {[is_macro $pin] ? "macro" : "register"}]
    puts $channel [format "sink %s %s %s %.4f %.4f" $clock $kind [get_full_name $pin] $early $late]
  }
}

# clock-to-output with 10 fF on each output
proc port_arrival {port side} {
  set ends [find_timing_paths -to $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  list [get_name [get_property $end startpoint_clock]] [get_property [lindex [get_property $end points] end] arrival]
}

foreach port [get_ports -filter "direction == output" *] {
  set late  [port_arrival $port max]
  set early [port_arrival $port min]
  if {$late eq "" || $early eq ""} continue
  puts $channel [format "output %s %s %.4f %.4f" [get_name $port] [lindex $late 0] [lindex $early 1] [lindex $late 1]]
}

# ------------------------------------------------------------------
# The shipped constraints
# ------------------------------------------------------------------

read_sdc $held_sdc
worst_slack -max

# Each register's clock arrival midway between early and late, as the
# port budgets count it
set clock_pins {}
foreach clock {clk_core clk_apb} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[is_macro $pin]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [list $clock [get_full_name $pin] $early $late]
    puts $channel [format "arrival %s %s %.4f %.4f" $clock [get_full_name $pin] $early $late]
  }
}

# registers on the paths of each port group
set groups {
  ingress {s_axis_*}
  egress  {m_axis_*}
  apb     {apb_*}
  scan    {scan_in* scan_out*}
}
set path_count 100000

proc port_register {group pin} {
  global channel clock_pins
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $clock_pins $cell]} {
    puts $channel "port_other $group [get_full_name $pin]"
    return
  }
  lassign [dict get $clock_pins $cell] clock clock_pin
  puts $channel "port_register $group $clock $clock_pin"
}

foreach {group patterns} $groups {
  set inputs  [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count $path_count \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      port_register $group [get_property $end endpoint]
    }
  }
  if {[llength $outputs]} {
    foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count $path_count \
                   -endpoint_path_count $path_count -unique_paths_to_endpoint] {
      port_register $group [get_property $end startpoint]
    }
  }
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

proc pin_label {object} {
  if {[catch {get_full_name $object} label]} {
    set label [get_name $object]
  }
  return $label
}

foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "tables: no $check path"
  }
  set end [lindex $ends 0]
  puts $channel [format "worst %s %.4f %s %s" $check [get_property $end slack] \
    [pin_label [get_property $end startpoint]] [pin_label [get_property $end endpoint]]]
}
puts $channel [format "worst_slack %.4f %.4f" [worst_slack -max] [worst_slack -min]]

puts $channel "end"
close $channel
file rename -force $figures.part $figures
