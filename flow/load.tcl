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
