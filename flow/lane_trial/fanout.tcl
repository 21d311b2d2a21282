# ------------------------------------------------------------------
# fanout.tcl
# Register fan-out counted through buffers
# ------------------------------------------------------------------

# The scan-in pin that stitching adds later counts as one more sink.
# Each input is driven by a flop of its own in the broadcast unit, so
# an input port is held to the same limit.
set fanout_limit 15

proc count_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]] || [string match {INV*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          incr sinks [count_sinks [$output getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr sinks
    }
  }
  return $sinks
}

proc report_register_fanout {limit} {
  set worst  0
  set over   0
  set count  0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [string match {ICG*} [[$inst getMaster] getName]]} {
      continue
    }
    incr count
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set sinks [expr {[count_sinks [$iterm getNet]] + 1}]
      if {$sinks > $worst} {
        set worst $sinks
      }
      if {$sinks > $limit} {
        incr over
        puts [format "fanout %4d  %s" $sinks [$inst getName]]
      }
    }
  }
  puts [format "registers %d, over %d sinks %d, worst %d" $count $limit $over $worst]
}

proc report_input_fanout {limit} {
  set worst 0
  set over  0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] eq "clk"} {
      continue
    }
    set sinks [expr {[count_sinks [$bterm getNet]] + 1}]
    if {$sinks > $worst} {
      set worst $sinks
    }
    if {$sinks > $limit} {
      incr over
      puts [format "input fanout %4d  %s" $sinks [$bterm getName]]
    }
  }
  puts [format "inputs over %d sinks %d, worst %d" $limit $over $worst]
}
