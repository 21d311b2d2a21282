# ------------------------------------------------------------------
# cts.tcl
# Clock trees, SRAM clock pins and repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_corner_libraries
read_db $results/6_place_detail.odb
read_sdc $::env(FLOW_SDC)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# SRAM clock gates off the tree
# ------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# far ahead of the registers. The clock gate of each SRAM waits off the tree
# instead, and is hung on the register tree once that is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set gate_output [driver_of [[$inst findITerm clk] getNet]]
  if {$gate_output eq "" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]} {
    error "cts: no clock gate drives the clock pin of [$inst getName]"
  }
  set gate [$gate_output getInst]
  lappend srams [list $inst $gate]
  [$gate findITerm CLK] disconnect
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

clock_tree_synthesis

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------

# mean of the early and late rising arrival at a pin, in ps
proc mean_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc iterm_point {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Tree nets that no clock gate stops, each with its driver's arrival and
# place. The SRAMs run ungated, so any of them may feed an SRAM.
proc ungated_clock_nets {root corner} {
  set found {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    if {$driver ne ""} {
      dict set found [$net getName] \
        [list [mean_arrival [sta::db_to_sta_pin $driver] $corner] [iterm_point $driver]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Registers that drive the SRAM's inputs, by their clock pins
proc channel_clock_pins {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set pins {}
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend pins $start
  }
  return $pins
}

# just outside the halo, on the side that the pin faces
proc beside_pin {inst pin {extra 0.0}} {
  global macro_halo_x
  lassign [iterm_point $pin] x y
  set box    [$inst getBBox]
  set east   [expr {[[$pin getBBox] xMin] > ([$box xMin] + [$box xMax]) / 2}]
  set offset [expr {$macro_halo_x + 0.5 + $extra}]
  return [list [expr {$east ? $x + $offset : $x - $offset}] $y]
}

proc channel_mean {sinks corner} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [mean_arrival $sink $corner]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc move_tap {tap net_name x y} {
  global block dbu
  set input [$tap findITerm A]
  $input disconnect
  $input connect [$block findNet $net_name]
  $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Each SRAM clock gate gets a tap buffer on a tree net, which drives the long
# wire. The gate stands beside the SRAM clock pin, with a buffer between
# them that drives the pin. The tap stands beside the tree net's driver,
# so the tree keeps its balance. The nearest tree nets that arrive early
# enough are tried in turn, and the tap stays on the one whose lead over the
# channel registers is nearest the aim. Taps load the tree a little, so a
# second round tunes them again.
set tree_nets [ungated_clock_nets [[$block findBTerm clk_core] getNet] ss]

set hung {}
set sram_clock_buffers {}
foreach entry $srams {
  lassign $entry inst gate
  set name  [$inst getName]
  set pin   [$inst findITerm clk]
  set sinks [channel_clock_pins $inst]
  if {[llength $sinks] == 0} {
    error "cts: no registers drive $name"
  }
  set mean_ss [channel_mean $sinks ss]

  lassign [iterm_point $pin] pin_x pin_y
  set candidates {}
  dict for {net_name entry} $tree_nets {
    lassign $entry arrival point
    set early [expr {$mean_ss - $sram_clock_lead - $arrival}]
    if {$early >= $sram_tap_delay_min && $early <= $sram_tap_delay_max} {
      set distance [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}]
      lappend candidates [list $distance $net_name {*}$point]
    }
  }
  if {[llength $candidates] == 0} {
    error "cts: no tree net feeds $name $sram_clock_lead ps ahead of its registers"
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_tap_tries - 1}]]

  lassign [lindex $candidates 0] distance net_name tap_x tap_y
  set gate_clock [$gate findITerm CLK]
  $gate_clock connect [$block findNet $net_name]
  lassign [beside_pin $inst $pin $sram_gate_offset] gate_x gate_y
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($gate_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set near [insert_buffer -buffer_cell $sram_buffer -load_pins [list [get_pins $name/clk]] \
    -location [beside_pin $inst $pin] -buffer_name sram_clock -net_name sram_clock]
  set tap [insert_buffer -buffer_cell $sram_tap_buffer -load_pins [list [sta::db_to_sta_pin $gate_clock]] \
    -location [list $tap_x $tap_y] -buffer_name sram_tap -net_name sram_tap]
  lappend sram_clock_buffers $tap $near [get_cells [$gate getName]]
  dict set hung $name [list $sinks $candidates [sta::sta_to_db_inst $tap]]
}

foreach round {1 2} {
  dict for {name entry} $hung {
    lassign $entry sinks candidates tap
    set mean_ss    [channel_mean $sinks ss]
    set best       ""
    set best_error ""
    foreach candidate $candidates {
      move_tap $tap {*}[lrange $candidate 1 3]
      estimate_parasitics -placement
      set error [expr {abs($mean_ss - [mean_arrival [get_pins $name/clk] ss] - $sram_clock_lead)}]
      if {$best eq "" || $error < $best_error} {
        set best       $candidate
        set best_error $error
      }
    }
    move_tap $tap {*}[lrange $best 1 3]
    dict set hung $name [list $sinks $candidates $tap [lindex $best 1]]
  }
}
set_dont_touch $sram_clock_buffers
estimate_parasitics -placement

set sram_report [open $reports/cts_sram_clocks.rpt w]
puts $sram_report [format "%-40s %9s %9s %9s %9s %9s  %s" sram registers reg_ss_ps sram_ss_ps lead_ss_ps lead_ff_ps net]
dict for {name entry} $hung {
  lassign $entry sinks candidates tap net_name
  set mean_ss [channel_mean $sinks ss]
  set sram_ss [mean_arrival [get_pins $name/clk] ss]
  set lead_ff [expr {[channel_mean $sinks ff] - [mean_arrival [get_pins $name/clk] ff]}]
  puts $sram_report [format "%-40s %9d %9.1f %9.1f %9.1f %9.1f  %s" [string map {\\ ""} $name] [llength $sinks] \
    $mean_ss $sram_ss [expr {$mean_ss - $sram_ss}] $lead_ff $net_name]
}
close $sram_report

# ------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_summary cts_before_repair

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

set before [llength [$block getInsts]]
repair_timing -setup -setup_margin $cts_setup_margin
set after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_options
set hold_buffers [expr {[llength [$block getInsts]] - $after_setup}]
puts "cts: $hold_buffers cells added by hold repair"

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose -report_file_name $reports/cts_placement_faults.rpt

connect_supplies

estimate_parasitics -placement
report_stage_summary cts [list hold_buffers $hold_buffers]

save_stage 7_cts
