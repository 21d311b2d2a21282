# ------------------------------------------------------------------
# eco.tcl
# Repair of the routed block on extracted parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set mode   $::env(ECO_MODE)
set input  $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)

# The stage reads its mode's SDC in place of the flow's.
set ::env(FLOW_SDC) [expr {$mode eq "shift" ? $::env(FLOW_SDC_SHIFT) : $::env(FLOW_SDC)}]

# The SDC measures the port budgets from the clock's arrival when it is
# read, so the parasitics of the routed layout come first, as in sign-off.
read_corner_libraries
read_db $results/$input.odb
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss ff} {
  read_spef -corner $corner $results/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

# slack figures in ps and limit violators, by corner
proc eco_figures {} {
  global eco_hold_margin
  set figures {}
  foreach corner {ss ff} {
    set hold_ends 0
    foreach end [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 \
                   -slack_max [expr {$eco_hold_margin - 0.001}]] {
      incr hold_ends
    }
    lappend figures \
      setup_wns_${corner}_ps [format %.2f [worst_slack -max -scene $corner]] \
      setup_tns_${corner}_ps [format %.2f [total_negative_slack -max -scene $corner]] \
      hold_wns_${corner}_ps  [format %.2f [worst_slack -min -scene $corner]] \
      hold_ends_${corner}    $hold_ends
  }
  lappend figures \
    slew_violators        [sta::max_slew_violation_count] \
    capacitance_violators [sta::max_capacitance_violation_count] \
    fanout_violators      [sta::max_fanout_violation_count]
  return $figures
}

proc write_figures {name figures} {
  global reports mode
  set stream [open $reports/eco_${mode}_${name}.rpt w]
  foreach {key value} $figures {
    puts $stream [format "%-24s %s" $key $value]
    puts [format "eco %s %s: %-24s %s" $mode $name $key $value]
  }
  close $stream
}

set before [eco_figures]
write_figures before $before
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_hold_before.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_setup_before.rpt

# ------------------------------------------------------------------
# Work to do
# ------------------------------------------------------------------

set needs_hold  [expr {[dict get $before hold_ends_ss] + [dict get $before hold_ends_ff] > 0}]
set needs_setup [expr {[dict get $before setup_wns_ss_ps] < 0}]
set needs_limit [expr {[dict get $before slew_violators] + [dict get $before capacitance_violators] \
                       + [dict get $before fanout_violators] > 0}]

set actions [open $reports/eco_${mode}_actions.rpt w]

proc finish {} {
  global results output mode actions
  save_stage $output
  if {$mode eq "shift"} {
    write_def     $::env(FINAL_DEF)
    write_verilog $::env(FINAL_NETLIST)
  }
  close $actions
}

if {!$needs_hold && !$needs_setup && !$needs_limit} {
  puts $actions "nothing to do: setup met, hold above $eco_hold_margin ps at SS and FF, no slew, capacitance or fanout violator"
  puts "eco $mode: nothing to do"
  file copy -force $results/$input.spef $results/$output.spef
  finish
  exit
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Masters and places before repair, to find what it changed
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Repair leaves the nets of pins held by case analysis alone, so the test
# pins are freed while the limits are repaired, as on global routes.
set cells_before [llength [$block getInsts]]
if {$needs_limit} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
  } else {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}
if {$needs_setup} {
  repair_timing -setup -setup_margin 0
}
set cells_setup [llength [$block getInsts]]
if {$needs_hold} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin {*}$hold_options
}

# Hold repair leaves the setup margin on every path through a buffer that it
# places, so at 800 ps it can give up on a few endpoints (RSZ-0064). Each of
# those whose own setup slack at SS can take a buffer gets one ahead of its
# pin.
if {$needs_hold} {
  set hold_pins {}
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 10000 \
                    -slack_max [expr {$eco_hold_margin - 0.001}]] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] >= $eco_hold_buffer_setup && [lsearch -exact $hold_pins $pin] < 0} {
        lappend hold_pins $pin
      }
    }
  }
  set hold_index 0
  foreach pin $hold_pins {
    insert_buffer -buffer_cell $eco_hold_buffer -load_pins [list $pin] \
      -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
    incr hold_index
  }
  puts "eco $mode: $hold_index hold buffers ahead of endpoints that repair left below $eco_hold_margin ps"
}
set cells_after [llength [$block getInsts]]

# ------------------------------------------------------------------
# Legalize the changed cells only
# ------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lrange [dict get $placed $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
check_placement -verbose -report_file_name $reports/eco_${mode}_placement_faults.rpt

# ------------------------------------------------------------------
# Route the touched nets
# ------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires and is routed
# again; the router keeps the rest.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_${mode}_congestion.rpt

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -droute_end_iter      $route_end_iter \
  -output_drc           $reports/eco_${mode}_drc.rpt \
  -verbose              1

filler_placement $fill_masters
connect_supplies
check_placement -verbose -report_file_name $reports/eco_${mode}_fill_faults.rpt

puts $actions [format "%-24s %d" cells_for_limits_setup [expr {$cells_setup - $cells_before}]]
puts $actions [format "%-24s %d" cells_for_hold         [expr {$cells_after - $cells_setup}]]
puts $actions [format "%-24s %d" cells_changed_or_moved [llength $changed]]
puts $actions [format "%-24s %d" nets_routed_again      [dict size $touched]]
puts $actions [format "%-24s %d" router_violations      [count_markers $reports/eco_${mode}_drc.rpt]]

# ------------------------------------------------------------------
# Views and extracted timing after the repair
# ------------------------------------------------------------------

# The views are written ahead of extraction, which drops the router's patches.
finish

extract_with_cuts
write_spef $results/$output.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/$output.spef
}
write_figures after [eco_figures]
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_hold_after.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_${mode}_setup_after.rpt
