# ------------------------------------------------------------------
# stage_delays.tcl
# Worst data delay of each lane stage
# ------------------------------------------------------------------

# The design must be loaded, with its constraints and parasitics, before this
# file is sourced.

set stage_patterns $::env(STAGE_PATTERNS)
set table_path     $::env(STAGE_TABLE)
set report_path    $::env(STAGE_REPORT)

# Several paths per endpoint, because the worst slack need not be the worst
# data delay when launch clock arrivals differ.
set paths_per_endpoint 4

set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set table [open $table_path w]
puts $table [format "%-10s %-32s %9s %9s  %s" stage pattern endpoints delay_ps "startpoint -> endpoint"]
file delete -force $report_path

foreach entry $stage_patterns {
  set stage   [lindex [split $entry =] 0]
  set pattern [join [lrange [split $entry =] 1 end] =]

  # capture register data pins
  set cells     [get_cells -hierarchical -quiet $pattern]
  set data_pins {}
  if {[llength $cells] > 0} {
    set data_pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  }
  set endpoints [llength $data_pins]
  if {$endpoints == 0} {
    puts $table [format "%-10s %-32s %9d %9s  %s" $stage $pattern 0 none "no register matches"]
    continue
  }

  # worst launch clock-to-Q plus logic and wire
  set path_ends [find_timing_paths -from [all_registers -clock_pins] -to $data_pins \
                   -path_delay max -endpoint_path_count $paths_per_endpoint \
                   -group_path_count [expr {$paths_per_endpoint * $endpoints}] -unique_paths_to_endpoint]
  # Arrival queries below may update the search, which frees these paths, so
  # every figure is copied out of them first. Times from the path ends are in
  # seconds.
  set candidates {}
  foreach path_end $path_ends {
    set points     [get_property $path_end points]
    set propagated [get_property [get_property $path_end startpoint_clock] is_propagated]
    lappend candidates [list [get_property [lindex $points 0] pin] [get_property [lindex $points end] pin] \
                          [expr {[$path_end data_arrival_time] * 1e12}] \
                          [expr {[$path_end source_clk_latency] * 1e12}] $propagated]
  }

  # The pin arrival of a clock pin is the propagated one even for an ideal
  # clock, so an ideal launch takes the clock's own latency instead.
  set worst -1.0
  foreach candidate $candidates {
    lassign $candidate start_pin end_pin arrival launch_clock propagated
    if {$propagated} {
      set launch_clock ""
      foreach pin [get_pins -of_objects [$start_pin instance]] {
        if {[get_property $pin is_register_clock]} {
          set launch_clock [expr {[get_property $pin arrival_max_rise] * $time_scale}]
        }
      }
      if {$launch_clock eq ""} {
        continue
      }
    }
    set delay [expr {$arrival - $launch_clock}]
    if {$delay > $worst} {
      set worst       $delay
      set worst_start [get_full_name $start_pin]
      set worst_end   [get_full_name $end_pin]
      set worst_pin   $end_pin
    }
  }
  if {$worst < 0} {
    puts $table [format "%-10s %-32s %9d %9s  %s" $stage $pattern $endpoints none "no register-to-register path"]
    continue
  }
  puts $table [format "%-10s %-32s %9d %9.1f  %s -> %s" $stage $pattern $endpoints $worst $worst_start $worst_end]
  report_checks -from [all_registers -clock_pins] -to $worst_pin -path_delay max \
    -format full_clock_expanded >> $report_path
}

close $table
