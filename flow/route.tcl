# ------------------------------------------------------------------
# route.tcl
# Global and detailed routing, fill and routed views
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_clocked_stage 7_cts

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# An overflow stops the run here, with the crowded places in the report.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage_summary route_global_before_repair

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

# Setup repair also resizes paths that meet, which costs hold, so it runs
# only on a miss.
# Repair leaves the nets of pins held by case analysis alone, but the scan
# enable's tree must meet its slew limits in shift mode, so the test pins
# are freed for this step.
global_route -start_incremental
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 $test_pins
if {[worst_slack -max -scene ss] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
}
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin {*}$hold_options
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]

# Hold repair can take back part of what setup repair left.
if {[worst_slack -max -scene ss] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
set crowded [count_markers $reports/route_congestion.rpt]
report_stage_summary route_global [list hold_buffers $hold_buffers overflow 0 gcells_over_adjusted $crowded]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 1 \
  > $reports/route_global_setup.rpt

# Detailed routing is not started on a layout that misses setup by more
# than the floor; the paths above tell where.
set wns [worst_slack -max -scene ss]
if {$wns < $route_wns_floor} {
  error "route: setup misses by [format %.1f [expr {-$wns}]] ps on global routes, see route_global_setup.rpt"
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -droute_end_iter      $route_end_iter \
  -output_drc           $reports/route_drc.rpt \
  -verbose              1

set violations [count_markers $reports/route_drc.rpt]

# ASAP7 has no antenna rules; the check stays in case the LEF gains them.
set antennas [check_antennas -report_file $reports/route_antennas.rpt]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name $reports/route_placement_faults.rpt

# ------------------------------------------------------------------
# Routed views
# ------------------------------------------------------------------

# The database is saved ahead of extraction, which drops the router's
# patches.
save_stage 8_route

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

extract_with_cuts
write_spef $results/8_route.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/8_route.spef
}

report_stage_summary route [list hold_buffers $hold_buffers router_violations $violations \
  antenna_violations $antennas]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 1 \
  > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
