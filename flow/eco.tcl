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
# Clock balance
# ------------------------------------------------------------------

# The tree is balanced on estimated wires. Most clock nets extract below
# their estimate, but one trunk can extract above it, and then its
# registers arrive late and set the skew. In the functional pass the clock
# buffers above the latest registers are swapped to a faster threshold
# voltage until the skew at SS is within the aim. A swap keeps the
# footprint and the pins, so the cell and its wires stay. The aim leaves
# room for sign-off's extraction, which has read the skew 1.8 to 3.4 ps
# above the layout's.
set clock_skew_aim  34           ;# ps at SS; the plan allows 40
set clock_swaps_max 24

# Mean of early and late rising arrival of clk_core at SS, by register
# clock pin, as the plan measures it; macros and clock gates are left out.
proc core_register_arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene ss -digits 3 $pin]
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# earliest arrival, latest arrival, and the lateness beyond the aim summed
proc arrival_figures {arrivals} {
  global clock_skew_aim
  set times  [lsort -real [dict values $arrivals]]
  set early  [lindex $times 0]
  set excess 0.0
  foreach time $times {
    set excess [expr {$excess + max(0.0, $time - $early - $clock_skew_aim)}]
  }
  return [list $early [lindex $times end] $excess]
}

# Clock buffers from a register up to the root, through the clock gates.
# The SRAM taps are fixed by the tree step and are left out.
proc clock_buffers_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      if {![$inst isDoNotTouch]} {
        lappend found [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $found
}

# BUFx8_ASAP7_75t_R becomes BUFx8_ASAP7_75t_L, and that BUFx8_ASAP7_75t_SL
proc faster_twin {master_name} {
  set twins {_R _L _L _SL}
  if {![regexp {^(.*_ASAP7_75t)(_[A-Z]+)$} $master_name -> stem flavor] || ![dict exists $twins $flavor]} {
    return ""
  }
  set twin $stem[dict get $twins $flavor]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

set swapped {}
if {$mode eq "func"} {
  set arrivals [core_register_arrivals]
  set cones {}
  dict for {pin time} $arrivals {
    foreach name [clock_buffers_above [sta::sta_to_db_pin [get_pins $pin]]] {
      dict lappend cones $name $pin
    }
  }
  lassign [arrival_figures $arrivals] early late excess
  set clock_report [open $reports/eco_func_clock.rpt w]
  puts $clock_report [format "skew before %.1f ps (%.1f to %.1f), aim %d ps" \
    [expr {$late - $early}] $early $late $clock_skew_aim]

  # Buffers above late registers are tried with the purest cone first, and
  # a swap stays only if it cuts the lateness without an earlier register.
  set rejected {}
  while {$late - $early > $clock_skew_aim && [dict size $swapped] < $clock_swaps_max} {
    set counts {}
    dict for {pin time} $arrivals {
      if {$time > $early + $clock_skew_aim} {
        foreach name [clock_buffers_above [sta::sta_to_db_pin [get_pins $pin]]] {
          dict incr counts $name
        }
      }
    }
    set ranked {}
    dict for {name count} $counts {
      set size [llength [dict get $cones $name]]
      lappend ranked [list $name [expr {double($count) / $size}] $count]
    }
    set ranked [lsort -real -decreasing -index 1 [lsort -integer -decreasing -index 2 $ranked]]

    set accepted 0
    foreach entry $ranked {
      set name [lindex $entry 0]
      set inst [$block findInst $name]
      set from [[$inst getMaster] getName]
      set to   [faster_twin $from]
      if {$to eq "" || [dict exists $rejected $name,$to]} {
        continue
      }
      replace_cell [get_cells $name] [get_lib_cells */$to]
      set trial [core_register_arrivals]
      lassign [arrival_figures $trial] trial_early trial_late trial_excess
      if {$trial_excess < $excess - 0.01 && $trial_early >= $early - 0.01} {
        dict set swapped $name $to
        puts $clock_report [format "%-32s %-22s -> %-22s %4d of %4d registers late, skew %.1f ps" \
          $name $from $to [lindex $entry 2] [llength [dict get $cones $name]] [expr {$trial_late - $trial_early}]]
        set arrivals $trial
        lassign [list $trial_early $trial_late $trial_excess] early late excess
        set accepted 1
        break
      }
      replace_cell [get_cells $name] [get_lib_cells */$from]
      dict set rejected $name,$to 1
    }
    if {!$accepted} {
      break
    }
  }
  puts $clock_report [format "skew after %.1f ps (%.1f to %.1f), %d buffers swapped" \
    [expr {$late - $early}] $early $late [dict size $swapped]]
  close $clock_report
  puts [format "eco func: clock skew %.1f ps at SS after %d buffer swaps" [expr {$late - $early}] [dict size $swapped]]
}

# ------------------------------------------------------------------
# Work to do
# ------------------------------------------------------------------

if {[dict size $swapped]} {
  set before [eco_figures]
  write_figures after_clock $before
}

set needs_hold  [expr {[dict get $before hold_ends_ss] + [dict get $before hold_ends_ff] > 0}]
set needs_setup [expr {[dict get $before setup_wns_ss_ps] < 0}]
set needs_limit [expr {[dict get $before slew_violators] + [dict get $before capacitance_violators] \
                       + [dict get $before fanout_violators] > 0}]

set actions [open $reports/eco_${mode}_actions.rpt w]
puts $actions [format "%-24s %d" clock_buffers_swapped [dict size $swapped]]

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
  puts $actions "no repair: setup met, hold above $eco_hold_margin ps at SS and FF, no slew, capacitance or fanout violator"
  puts "eco $mode: no repair"
  # A swap changes no wire, so the extraction stands.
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
