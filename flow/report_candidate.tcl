# ------------------------------------------------------------------
# report_candidate.tcl
# Wire and congestion figures of a macro arrangement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $results/8_route.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Routed wire by driving unit
# ------------------------------------------------------------------

# A register's wire is its output net and every net behind repeaters on it,
# counted with the unit that holds the register, so the broadcast's copies
# and the lanes' stages show apart.
proc net_length {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "report_candidate: net [$net getName] has no routed wire"
  }
  return [expr {double([$wire getLength]) / $dbu}]
}

proc tree_length {net} {
  set length [net_length $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set length [expr {$length + [tree_length [$output getNet]]}]
      }
    }
  }
  return $length
}

set groups {
  broadcast {^u_broadcast\.}
  loader    {^u_loader\.}
  lanes     {^g_lane\[[0-9]\]\.}
  ingress   {^g_slope\[[0-9]\]\.}
}
set lengths {}
set counts  {}
set longest {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock] || ![[$driver getMaster] isSequential]} {
    continue
  }
  set name [string map {\\ ""} [$driver getName]]
  foreach {group pattern} $groups {
    if {![regexp $pattern $name]} {
      continue
    }
    set length [tree_length $net]
    if {![dict exists $counts $group]} {
      dict set counts  $group 0
      dict set lengths $group 0.0
      dict set longest $group 0.0
    }
    dict incr counts $group
    dict set lengths $group [expr {[dict get $lengths $group] + $length}]
    if {$length > [dict get $longest $group]} {
      dict set longest $group $length
    }
    break
  }
}

set report [open $reports/candidate.rpt w]
puts $report [format "%-10s %8s %14s %12s %12s" unit nets "wire (um)" "mean (um)" "longest (um)"]
foreach {group pattern} $groups {
  if {![dict exists $counts $group]} {
    error "report_candidate: no register of $group drives a net"
  }
  set count [dict get $counts $group]
  set total [dict get $lengths $group]
  puts $report [format "%-10s %8d %14.0f %12.1f %12.1f" $group $count $total \
    [expr {$total / $count}] [dict get $longest $group]]
}
close $report
puts [exec cat $reports/candidate.rpt]
