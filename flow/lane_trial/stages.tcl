# ------------------------------------------------------------------
# stages.tcl
# Worst delay of each lane stage
# ------------------------------------------------------------------

# A stage is named by its capture registers. Its delay is the period,
# less uncertainty and worst slack, so arrival plus setup, derated.
set lane_period      889
set lane_uncertainty 27

set lane_stages {
  multiply mul_*_q*
  predict  pred_*_q*
  reduce   red_*_q*
  select   sel_*_q*
  score    score_*_q*
}

proc report_lane_stages {stages} {
  puts [format "%-10s %-14s %9s %10s %9s" stage registers count slack_ps delay_ps]
  foreach {stage pattern} $stages {
    set registers [get_cells $pattern]
    set paths     [find_timing_paths -to $registers -path_delay max -group_path_count 1]
    set slack     [get_property [lindex $paths 0] slack]
    set delay     [expr {$::lane_period - $::lane_uncertainty - $slack}]
    puts [format "%-10s %-14s %9d %10.1f %9.1f" $stage $pattern [llength $registers] $slack $delay]
  }
}
