# ------------------------------------------------------------------
# eco_function.tcl
# Functional change built from spare cells, metal only
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# tcllib's JSON reader, from the system's Tcl packages where the layout
# tool's own path lacks them
if {[catch {package require json}]} {
  lappend auto_path /usr/share/tcltk
  package require json
}

set base_db   $::env(ECO_BASE_DB)
set base_spef $::env(ECO_BASE_SPEF)
set patch     [json::json2dict [read [open $::env(ECO_PATCH)]]]

read_corner_libraries
read_db $base_db
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {ss ff} {
  read_spef -corner $corner $base_spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Base cells and places
# ------------------------------------------------------------------

# Every instance's master and place before the change, so that the stage
# can show at its end that no base cell was added, removed, moved or resized.
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------

# A spare is free while its output is open and its inputs hang on its
# group's tie net.
proc spare_free {inst} {
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {!$sequential && $net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && $pin ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} {
    continue
  }
  if {[spare_free $inst]} {
    regsub {_ASAP7.*$} [[$inst getMaster] getName] "" kind
    dict lappend free $kind $inst
  }
}

# The patch names instances as the netlist does; the database may hold
# them with their brackets escaped.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of a base net's driver, or of its port
proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# worst setup slack at the net's driver, at SS, in ps; a port counts as 0
proc net_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      return [expr {$slack eq "INF" || $slack eq "" ? 1e9 : $slack}]
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Spare for each gate
# ------------------------------------------------------------------

# Gates are taken from the changed pins back towards the cut, so that each
# gate's loads are placed before it. A gate's target is the mean of its
# loads and of the driver of its most critical base input, and it takes the
# nearest free spare of its master to that point.
set gates     [dict get $patch gates]
set reconnect [dict get $patch reconnections]

# loads of each patch net: base pins of the reconnections and gate inputs
set net_loads {}
foreach item $reconnect {
  set inst [find_inst [dict get $item instance]]
  if {$inst eq "NULL"} {
    error "eco_function: no base instance [dict get $item instance]"
  }
  dict lappend net_loads [dict get $item net] [list base $inst]
}
foreach gate $gates {
  dict for {pin net} [dict get $gate inputs] {
    dict lappend net_loads $net [list gate [dict get $gate name]]
  }
}

set assigned {}
set pending  $gates
while {[llength $pending] > 0} {
  set progress 0
  set waiting  {}
  foreach gate $pending {
    set name [dict get $gate name]
    set points {}
    set ready 1
    dict for {pin net} [dict get $gate outputs] {
      foreach load [expr {[dict exists $net_loads $net] ? [dict get $net_loads $net] : {}}] {
        lassign $load kind target
        if {$kind eq "base"} {
          lappend points [inst_center $target]
        } elseif {[dict exists $assigned $target]} {
          lappend points [inst_center [dict get $assigned $target]]
        } else {
          set ready 0
        }
      }
    }
    if {!$ready} {
      lappend waiting $gate
      continue
    }
    # of the gate's base inputs, only the one with the least setup slack
    # at SS counts, so that a late input is not stretched over the die
    set critical ""
    set critical_slack 0
    dict for {pin net} [dict get $gate inputs] {
      set base_net [find_net $net]
      if {$base_net eq "NULL"} {
        continue
      }
      set slack [net_slack $base_net]
      if {$critical eq "" || $slack < $critical_slack} {
        set critical $base_net
        set critical_slack $slack
      }
    }
    if {$critical ne ""} {
      set center [driver_center $critical]
      if {$center ne {}} {
        lappend points $center
      }
    }
    if {[llength $points] == 0} {
      error "eco_function: gate $name has no placed load or driver"
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]

    # Spares are matched by kind, since repair may have given a spare flop
    # another threshold flavour.
    set master [dict get $gate master]
    regsub {_ASAP7.*$} $master "" kind
    if {![dict exists $free $kind] || [llength [dict get $free $kind]] == 0} {
      error "eco_function: no free spare $kind for gate $name"
    }
    set best ""
    set best_distance 0
    foreach spare [dict get $free $kind] {
      lassign [inst_center $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    dict set assigned $name $best
    dict set targets $name [list $x $y $best_distance]
    set progress 1
  }
  if {!$progress} {
    error "eco_function: gates wait on each other: [lmap gate $waiting {dict get $gate name}]"
  }
  set pending $waiting
}

# ------------------------------------------------------------------
# Rewire
# ------------------------------------------------------------------

# Nets whose pins change lose their wires below: the patch's own nets, the
# base nets that gain or lose a pin, and the tie nets of the used spares.
set touched {}

# A used spare flop keeps its output on its scan chain net, which then also
# carries the patch's net of that name.
set aliases {}
foreach gate $gates {
  set inst [dict get $assigned [dict get $gate name]]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  dict for {pin net} [dict get $gate outputs] {
    set chain [[$inst findITerm $pin] getNet]
    if {$chain ne "NULL"} {
      dict set aliases $net $chain
    }
  }
}

proc patch_net {name} {
  global block touched aliases
  if {[dict exists $aliases $name]} {
    set net [dict get $aliases $name]
    dict set touched [$net getName] $net
    return $net
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setDoNotTouch 0
  dict set touched $name $net
  return $net
}

proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

global_route -start_incremental

# A used spare is an ordinary cell from now on.
dict for {name inst} $assigned {
  $inst setDoNotTouch 0
}

foreach gate $gates {
  set inst [dict get $assigned [dict get $gate name]]
  dict for {pin net} [dict merge [dict get $gate inputs] [dict get $gate outputs]] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_function: [$inst getName] has no pin $pin"
    }
    move_pin $iterm [patch_net $net]
  }
}

# The scan pins keep their chain nets. Scan is held off in function, so the
# patch may list them with a net of its own, but moving them would cut a
# chain.
set scan_pins_kept {}
foreach item $reconnect {
  if {[dict get $item pin] in {SI SE}} {
    lappend scan_pins_kept "[dict get $item instance]/[dict get $item pin]"
    continue
  }
  set inst  [find_inst [dict get $item instance]]
  set iterm [$inst findITerm [dict get $item pin]]
  if {$iterm eq "NULL"} {
    error "eco_function: [dict get $item instance] has no pin [dict get $item pin]"
  }
  move_pin $iterm [patch_net [dict get $item net]]
}

# The tie nets keep their hold.
dict for {name net} $touched {
  if {[string match spare_*_tie_low $name]} {
    $net setDoNotTouch 1
  }
}

# ------------------------------------------------------------------
# Route the changed nets
# ------------------------------------------------------------------

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_function_congestion.rpt

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -droute_end_iter      $route_end_iter \
  -output_drc           $reports/eco_function_drc.rpt \
  -verbose              1

connect_supplies

# ------------------------------------------------------------------
# Base cells unchanged
# ------------------------------------------------------------------

set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    puts "eco_function: cell $name was added"
    incr faults
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $base_cells $name]} {
    puts "eco_function: cell $name changed from [dict get $base_cells $name] to $now"
    incr faults
  }
  dict unset base_cells $name
}
foreach name [dict keys $base_cells] {
  puts "eco_function: cell $name was removed"
  incr faults
}
if {$faults > 0} {
  error "eco_function: $faults base cells added, removed, moved or resized"
}

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set record [open $reports/eco_function_spares.rpt w]
puts $record [format "%-28s %-22s %-40s %10s" gate master spare "from (um)"]
foreach gate $gates {
  set name [dict get $gate name]
  lassign [dict get $targets $name] x y distance
  puts $record [format "%-28s %-22s %-40s %10.1f" $name [[[dict get $assigned $name] getMaster] getName] \
    [[dict get $assigned $name] getName] [expr {double($distance) / $dbu}]]
}
puts $record ""
puts $record "scan pins kept on their chains: [llength $scan_pins_kept] $scan_pins_kept"
puts $record ""
puts $record "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $record "  $name"
}
close $record

# free spares left, by group region
set left {}
dict for {kind insts} $free {
  foreach inst $insts {
    regexp {^spare_([a-z0-9]+)_} [$inst getName] -> region
    dict incr left "$region $kind"
  }
}
set stream [open $reports/eco_function_spares_left.rpt w]
foreach key [lsort [dict keys $left]] {
  puts $stream [format "%-10s %-22s %4d" {*}$key [dict get $left $key]]
}
close $stream

save_stage 10_eco_function
write_def     $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

extract_with_cuts
write_spef $results/10_eco_function.spef
foreach corner {ss ff} {
  read_spef -corner $corner $results/10_eco_function.spef
}
report_stage_summary eco_function [list router_violations [count_markers $reports/eco_function_drc.rpt] \
  nets_routed_again [dict size $touched] spares_used [llength $gates]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_function_limits.rpt

# worst paths through the patch's gates
set through {}
dict for {name inst} $assigned {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach corner {ss ff} {
  report_checks -path_delay max -scene $corner -through $through -group_path_count 5 -digits 1 \
    > $reports/eco_function_setup_$corner.rpt
  report_checks -path_delay min -scene $corner -through $through -group_path_count 5 -digits 1 \
    > $reports/eco_function_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco_function_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/eco_function_hold.rpt
