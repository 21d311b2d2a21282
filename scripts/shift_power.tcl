# ------------------------------------------------------------------
# shift_power.tcl
# Scan shift power from the shift testbench's activity
# ------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
read_def $::env(POWER_DEF)

# ------------------------------------------------------------------
# Shift mode, both clocks at 100 MHz
# ------------------------------------------------------------------

# periods in ps, the Liberty views' time unit
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set wires "SPEF $::env(POWER_SPEF)"
} else {
  source $::env(POWER_RC)
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------

set activity $::env(POWER_ACTIVITY)
set handle   [open $activity]
set header   [read $handle 2000]
close $handle
if {![regexp {\(TIMESCALE\s+1ps\)} $header] || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration_ps]} {
  error "shift_power: $activity has no DURATION in ps"
}

read_saif -scope $::env(POWER_SCOPE) $activity
with_output_to_variable annotation {
  report_activity_annotation
}
if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "shift_power: no annotation count in '$annotation'"
}

# Both clocks must toggle twice in every 10 ns of the trace.
foreach clock {clk_core clk_apb} {
  set density [lindex [get_property [get_ports $clock] activity] 0]
  if {abs($density / 2e8 - 1.0) > 0.01} {
    error "shift_power: $clock toggles at $density per second in $activity"
  }
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

report_power -digits 6

set macros [get_cells -filter "ref_name =~ fakeram7_*"]
if {[llength $macros] == 0} {
  error "shift_power: no SRAM macro in $::env(POWER_DEF)"
}
report_power -instances $macros -digits 6

# Design power is a flat list of internal, switching, leakage and total
# for the whole design and then for each group.
set scene  [sta::cmd_scene]
set design [sta::design_power $scene]

proc milliwatts {figures} {
  return [lmap value $figures {format %.3f [expr {$value * 1e3}]}]
}

# The timing tool charges a macro's internal power at its scalar pins
# only, so the Liberty energy of the address and data buses is added from
# each bit's activity. Every entry of a bus must give one energy, in pJ.
proc bus_energies {path} {
  set handle [open $path]
  set text   [read $handle]
  close $handle
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text] || ![regexp {voltage_unit\s*:\s*"1V"} $text]} {
    error "shift_power: $path does not give energy in pJ"
  }
  # Each group runs from its bus( or pin( header to the next one; Tcl's
  # regular expressions take one greediness for a whole expression, so the
  # groups are cut by index rather than by a lazy match.
  set starts [regexp -all -inline -indices {(?:bus|pin)\(\w+\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  set energies {}
  for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set from   [lindex $starts $i 0]
    set header [string range $text $from [lindex $starts $i 1]]
    set body   [string range $text $from [expr {[lindex $starts [expr {$i + 1}] 0] - 1}]]
    if {![regexp {^bus\((\w+)\)} $header -> bus]} {
      continue
    }
    set at [string first internal_power $body]
    if {$at < 0} {
      continue
    }
    set values [lsort -unique -real [regexp -all -inline {\d+\.\d+} \
      [join [regexp -all -inline {values\s*\([^)]*\)} [string range $body $at end]]]]]
    if {[llength $values] != 1} {
      error "shift_power: bus $bus of $path has energies $values"
    }
    dict set energies $bus [expr {[lindex $values 0] * 1e-12}]
  }
  if {[dict size $energies] == 0} {
    error "shift_power: $path gives no bus an internal energy"
  }
  return $energies
}

set bus_watts 0.0
foreach macro $macros {
  set master [get_property $macro ref_name]
  set library [lsearch -inline $::env(POWER_LIBS) "*/$master.lib"]
  if {$library eq ""} {
    error "shift_power: no Liberty file for $master"
  }
  dict for {bus energy} [bus_energies $library] {
    set bits [get_pins -quiet [get_full_name $macro]/$bus\[*\]]
    if {[llength $bits] == 0} {
      error "shift_power: [get_full_name $macro] has no pins of bus $bus"
    }
    foreach bit $bits {
      set bus_watts [expr {$bus_watts + $energy * [lindex [get_property $bit activity] 0]}]
    }
  }
}

set table [open $::env(POWER_TABLE) w]
puts $table [format "shift power at TT, both clocks at 100 MHz, %.1f ns of activity, wires %s" \
  [expr {$duration_ps / 1000.0}] $wires]
puts $table [format "activity annotated on %d pins, %d pins unannotated" $annotated $unannotated]
puts $table [format "%-28s %10s %10s %10s %10s" part internal switching leakage "total mW"]
foreach {label group} [list flops 1 "clock tree and gates" 3 "combinational logic" 2 \
                            "SRAM macros, [llength $macros]" 4] {
  set figures [milliwatts [lrange $design [expr {$group * 4}] [expr {$group * 4 + 3}]]]
  puts $table [format "%-28s %10s %10s %10s %10s" $label {*}$figures]
}
puts $table [format "%-28s %10s %10s %10s %10s" "SRAM address and data pins" {*}[milliwatts [list $bus_watts 0 0 $bus_watts]]]
set totals [lrange $design 0 3]
lset totals 0 [expr {[lindex $totals 0] + $bus_watts}]
lset totals 3 [expr {[lindex $totals 3] + $bus_watts}]
puts $table [format "%-28s %10s %10s %10s %10s" total {*}[milliwatts $totals]]
foreach macro $macros {
  set figures [milliwatts [sta::instance_power $macro $scene]]
  puts $table [format "  %-26s %10s %10s %10s %10s" [get_full_name $macro] {*}$figures]
}
close $table
