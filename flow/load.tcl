# ------------------------------------------------------------------
# load.tcl
# Reading and saving the design between stages
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc read_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc set_wire_values {} {
  global platform dont_use_cells m8_resistance m9_resistance
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use $dont_use_cells
}

# A stage starts from the database of the stage before it.
proc load_stage {stage} {
  global results
  read_libraries
  read_db $results/$stage.odb
  read_sdc $::env(FLOW_SDC)
  set_wire_values
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

# From the clock tree on, SS and FF are timed together.
proc read_corner_libraries {} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs
  define_corners ss ff
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner ss $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner ff $lib
  }
}

# Behind the tree the SDC counts port budgets from the mean clock arrival,
# which it measures on the parasitics at hand.
proc load_clocked_stage {stage} {
  global results clock_wire_layer
  read_corner_libraries
  read_db $results/$stage.odb
  set_wire_values
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Stage figures
# ------------------------------------------------------------------

# Cells leave out taps, fill and macros. Times are in ps.
proc report_stage_summary {name {extra {}}} {
  global reports
  set cells 0
  set area  0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [master_area $master]}]
  }
  set rows [list \
    cells           $cells \
    cell_area_um2   [format %.1f $area] \
    setup_wns_ss_ps [format %.2f [worst_slack -max -scene ss]] \
    setup_tns_ss_ps [format %.2f [total_negative_slack -max -scene ss]] \
    hold_wns_ss_ps  [format %.2f [worst_slack -min -scene ss]] \
    hold_wns_ff_ps  [format %.2f [worst_slack -min -scene ff]] \
    hold_tns_ff_ps  [format %.2f [total_negative_slack -min -scene ff]]]
  foreach corner {ss ff} {
    dict for {clock times} [register_latencies $corner] {
      set times [lsort -real $times]
      set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend rows \
        ${clock}_latency_${corner}_ps [format "%.1f (%.1f to %.1f)" $mean [lindex $times 0] [lindex $times end]] \
        ${clock}_skew_${corner}_ps    [format %.1f [expr {[lindex $times end] - [lindex $times 0]}]]
    }
  }
  set summary [open $reports/${name}_summary.rpt w]
  foreach {key value} [concat $rows $extra] {
    puts $summary [format "%-24s %s" $key $value]
    puts [format "%s: %-24s %s" $name $key $value]
  }
  close $summary
}

# Mean of early and late rising arrival at each register clock pin, in ps,
# by clock; macros and clock gates are left out.
proc register_latencies {corner} {
  set found {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      dict lappend found $clock [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Router and congestion markers in a report
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}

# The platform's technology gives the cuts no resistance, so they are set
# before extraction.
proc extract_with_cuts {} {
  global cut_resistances rc_rules
  set tech [ord::get_db_tech]
  dict for {layer ohms} $cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rc_rules
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {stage} {
  global results
  write_db      $results/$stage.odb
  write_def     $results/$stage.def
  write_verilog $results/$stage.v
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

# Synchronizer stages keep their plain flops and stay out of the chains.
proc synchronizer_flop {name} {
  foreach part [split $name "./"] {
    regsub {\[[0-9]+\]$} $part "" part
    if {[lsearch -exact $::env(SYNC_INSTANCES) $part] >= 0} {
      return 1
    }
  }
  return 0
}

# DFFHQNx1_ASAP7_75t_R becomes SDFHx1_ASAP7_75t_R, and so on
proc scan_twin {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size flavor]} {
    return ""
  }
  return "SDFH${size}_$flavor"
}

proc master_area {master} {
  set dbu [[ord::get_db] getDbuPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
