# ------------------------------------------------------------------
# check_placed.tcl
# Constraints, macros and supplies of a placed layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set stage $::env(CHECK_STAGE)
read_libraries
read_db $results/$stage.odb

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set faults {}

# planted faults of the flow's own tests
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Every object query of either mode's SDC must find something, and ports
# that a set_max_delay starts from are asynchronous inputs, timed by that
# bound alone.
set unmatched     {}
set bounded_ports {}
set queries       {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
rename set_max_delay checked_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach port [lindex $args [expr {$from + 1}]] {
      if {[catch {get_full_name $port} name] == 0} {
        lappend ::bounded_ports $name
      }
    }
  }
  return [checked_set_max_delay {*}$args]
}

set modes [list func $::env(CHECK_SDC) shift $::env(CHECK_SDC_SHIFT)]
foreach {mode sdc} $modes {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
}
foreach command [concat $queries set_max_delay] {
  rename $command ""
  rename checked_$command $command
}
foreach query [lsort -unique $unmatched] {
  lappend faults "constraint matches nothing: $query"
}

set_wire_values

# An endpoint passes if some mode times it, as sign-off takes it.
proc untimed_ends {mode} {
  global reports stage
  set_mode $mode
  set file_name $reports/${stage}_unconstrained_$mode.rpt
  check_setup -verbose -unconstrained_endpoints > $file_name
  set file [open $file_name]
  set lines [split [read $file] "\n"]
  close $file
  set ends {}
  foreach line $lines {
    set end [string trim $line]
    if {$end ne "" && ![string match "Warning:*" $end]} {
      lappend ends $end
    }
  }
  return $ends
}

set untimed {}
foreach {mode sdc} $modes {
  dict set untimed $mode [untimed_ends $mode]
}
set open_ends {}
foreach end [dict get $untimed func] {
  if {[lsearch -exact [dict get $untimed shift] $end] >= 0} {
    lappend open_ends $end
  }
}

set_mode func
set unbounded {}
foreach end $open_ends {
  set objects [get_pins -quiet $end]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $end]
  }
  set starts [lmap start [get_fanin -to $objects -startpoints_only] {get_full_name $start}]
  set bounded [expr {[llength $starts] > 0}]
  foreach start $starts {
    if {[lsearch -exact $bounded_ports $start] < 0} {
      set bounded 0
    }
  }
  if {!$bounded} {
    lappend unbounded $end
  }
}
if {[llength $unbounded] > 0} {
  lappend faults "[llength $unbounded] unconstrained endpoints in both modes, such as [lindex $unbounded 0]"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Macros stand on the site grid across and on M4 tracks upwards, which
# keeps their pins on track.
set grid        [[[ord::get_db] getTech] getManufacturingGrid]
set track_pitch [expr {round($macro_y_grid * $dbu)}]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set die  [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
    continue
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || [$box yMin] % $track_pitch} {
    lappend faults "macro $name is off the site and M4 track grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
}

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set supply_nets [dict create POWER VDD GROUND VSS]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_nets $kind]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $kind]} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply_nets $kind]"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend faults "[expr {$open_pins - 10}] more supply pins are not on their net"
}
# Before legal placement the cells are not yet on the rails.
set grid_options {}
if {$stage ne "6_place_detail"} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options -error_file $reports/${stage}_grid_$net.rpt} message]} {
    lappend faults "grid of $net: $message"
  }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach fault $faults {
  puts "check_placed: $fault"
}
if {[llength $faults] > 0} {
  error "check_placed: [llength $faults] faults in $stage"
}
puts "check_placed: $stage passes, [llength $macros] macros"
