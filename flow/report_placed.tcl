# ------------------------------------------------------------------
# report_placed.tcl
# Timing, area and congestion of the placed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 6_place_detail
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Cells and area
# ------------------------------------------------------------------

set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 buffers 0 clock_gates 0]
set areas  [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [master_area $master]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}

set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# a trial global route, without timing, that changes nothing
set routable [check_routability -report_file $reports/placed_congestion.rpt]

set summary [open $reports/placed_summary.rpt w]
puts $summary [format "%-24s %.3f x %.3f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $summary [format "%-24s %.3f %.3f %.3f %.3f um" core \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
dict for {kind count} $counts {
  puts $summary [format "%-24s %d" $kind $count]
}
dict for {kind area} $areas {
  puts $summary [format "%-24s %.1f um2" "${kind}_area" $area]
}
puts $summary [format "%-24s %.1f %%" "utilization" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]]
puts $summary [format "%-24s %.1f %%" "utilization_with_taps" \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
puts $summary [format "%-24s %.2f ps" wns [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "%-24s %.2f ps" tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "%-24s %s" routable [expr {$routable ? "yes" : "no, see placed_congestion.rpt"}]]
close $summary

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 1 \
  > $reports/placed_setup.rpt
report_checks -path_delay max -format end -group_path_count 40 -digits 1 \
  > $reports/placed_endpoints.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 3 -sort_by_slack -digits 1 \
  > $reports/placed_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 3 -sort_by_slack -digits 1 \
  > $reports/placed_outputs.rpt
report_failing_paths -format tsv -file $reports/placed_failing.tsv
report_wns
report_tns
report_design_area
