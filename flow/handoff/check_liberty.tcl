# ------------------------------------------------------------------
# check_liberty.tcl
# Read-back check of one corner's timing model
# ------------------------------------------------------------------

set lib_file     $::env(CHECK_LIB)
set lef_file     $::env(CHECK_LEF)
set figures_file $::env(CHECK_FIGURES)
set work         [file dirname $figures_file]
set clock_ports  {clk_core clk_apb}
set failures     {}
set view_top     [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : "pallene_rvs"}]

read_liberty $lib_file
set cell [lindex [get_lib_cells */$view_top] 0]
if {$cell eq ""} {
  error "check_liberty: $lib_file has no cell $view_top"
}

# ------------------------------------------------------------------
# Ports against the LEF abstract
# ------------------------------------------------------------------

set channel  [open $lef_file]
set lef_text [read $channel]
close $channel

set lef_pins {}
set pin      ""
foreach line [split $lef_text \n] {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND)} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    lappend lef_pins $pin
    set pin ""
  }
}

set lib_bits     {}
set lib_clocks   {}
set ports        {}
set declarations {}
set connections  {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} continue
  set name  [$port name]
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      set member [$members next]
      lappend lib_bits [$member name]
      regexp {\[([0-9]+)\]$} [$member name] -> index
      lappend indices $index
    }
    $members finish
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  } else {
    lappend lib_bits $name
  }
  if {[get_property [get_lib_pins [get_full_name $cell]/$name] is_clock]} {
    lappend lib_clocks $name
  }
  lappend ports        $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections  "    .$name\($name\)"
}
$iterator finish

set missing [lmap pin $lef_pins { expr {$pin in $lib_bits ? [continue] : $pin} }]
set extra   [lmap bit $lib_bits { expr {$bit in $lef_pins ? [continue] : $bit} }]
puts "check_liberty: [llength $lib_bits] ports, [llength $lef_pins] signal pins in the LEF"
puts "check_liberty: clock pins [lsort $lib_clocks]"
if {[llength $missing] || [llength $extra]} {
  lappend failures "ports differ from the LEF: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
if {[lsort $lib_clocks] ne [lsort $clock_ports]} {
  lappend failures "clock pins are [lsort $lib_clocks], not [lsort $clock_ports]"
}

# ------------------------------------------------------------------
# Block in a test bench netlist
# ------------------------------------------------------------------

set bench_file $work/[file rootname [file tail $lib_file]]_bench.v
set channel [open $bench_file w]
puts $channel "module ${view_top}_bench ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $view_top block (\n[join $connections ",\n"]);"
puts $channel "endmodule"
close $channel

read_verilog $bench_file
link_design ${view_top}_bench

# figures of the layout, timed in the session that wrote the model
set channel [open $::env(CHECK_LAYOUT)]
set layout_rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

proc layout_rows {kind} {
  global layout_rows
  lmap row $layout_rows { expr {[lindex $row 0] eq $kind ? [lrange $row 1 end] : [continue]} }
}

# Clocks are propagated, so that the arcs carry the block's own tree.
foreach row [layout_rows period] {
  create_clock -name [lindex $row 0] -period [lindex $row 2] [get_ports [lindex $row 0]]
}
set_propagated_clock [all_clocks]
set_input_transition 0  [all_inputs]
set_load             10 [all_outputs]

# ------------------------------------------------------------------
# Clock-to-output against the layout
# ------------------------------------------------------------------

foreach row [layout_rows clock_to_output] {
  set_output_delay 0 -clock [lindex $row 1] [get_ports [lindex $row 0]]
}

proc end_arrival {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

proc apart {model layout} {
  expr {abs($model - $layout) > max(1.0, 0.01 * abs($layout))}
}

set worst_gap  0.0
set worst_port ""
set apart      0
set outputs    {}
foreach row [layout_rows clock_to_output] {
  lassign $row port clock layout_late layout_early
  set late  [end_arrival $port max]
  set early [end_arrival $port min]
  if {$late eq "" || $early eq ""} {
    lappend failures "no clock-to-output arc at $port"
    continue
  }
  lappend outputs [list $port clock_to_output $late $early]
  set gap [expr {max(abs($late - $layout_late), abs($early - $layout_early))}]
  if {$gap > $worst_gap} {
    set worst_gap  $gap
    set worst_port $port
  }
  if {[apart $late $layout_late] || [apart $early $layout_early]} {
    incr apart
  }
}
puts [format "check_liberty: %d outputs against the layout, %.2f ps apart at most (%s)" \
  [llength $outputs] $worst_gap $worst_port]
if {$apart} {
  lappend failures "clock-to-output differs from the layout by over 1% at $apart outputs"
}

# ------------------------------------------------------------------
# Setup and hold at every input against the layout
# ------------------------------------------------------------------

# Both carry the block's derates and no clock uncertainty.
set timed_inputs [concat [layout_rows setup_hold] [layout_rows no_check]]
foreach row $timed_inputs {
  set_input_delay 0 -clock [lindex $row 1] [get_ports [lindex $row 0]]
}

# With the input at the clock edge, setup is the period less the slack and
# hold is the slack's negative.
proc port_check {port side} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set slack  [get_property [lindex $ends 0] slack]
  set period [get_property [get_property [lindex $ends 0] endpoint_clock] period]
  return [expr {$side eq "max" ? $period - $slack : -$slack}]
}

set checks     {}
set mismatched {}
set worst_gap  0.0
set worst_port ""
foreach row $timed_inputs {
  lassign $row port clock layout_setup layout_hold
  set setup [port_check $port max]
  set hold  [port_check $port min]
  if {$layout_setup eq "-"} {
    if {$setup ne "" || $hold ne ""} {
      lappend mismatched $port
    }
    continue
  }
  if {$setup eq "" || $hold eq ""} {
    lappend mismatched $port
    continue
  }
  lappend checks [list $port setup_hold $setup $hold]
  set gap [expr {max(abs($setup - $layout_setup), abs($hold - $layout_hold))}]
  if {$gap > $worst_gap} {
    set worst_gap  $gap
    set worst_port $port
  }
  if {[apart $setup $layout_setup] || [apart $hold $layout_hold]} {
    lappend mismatched $port
  }
}
puts [format "check_liberty: %d inputs with checks against the layout, %.2f ps apart at most (%s)" \
  [llength $checks] $worst_gap $worst_port]
if {[llength $mismatched]} {
  lappend failures "setup or hold differs from the layout at [llength $mismatched] inputs ([join [lrange $mismatched 0 4] {, }])"
}

# ------------------------------------------------------------------
# Clock tree arcs against the layout's latency
# ------------------------------------------------------------------

# first entry of each table, at an ideal clock edge
proc tree_latency {clock type} {
  global lib_text
  set start [string first "pin(\"$clock\")" $lib_text]
  set at    [string first "timing_type : $type;" $lib_text $start]
  if {$start < 0 || $at < 0} {
    return ""
  }
  if {![regexp -start $at {values\("([-0-9.]+)} $lib_text -> value]} {
    return ""
  }
  return $value
}

set channel  [open $lib_file]
set lib_text [read $channel]
close $channel

set trees {}
foreach row [layout_rows clock_tree] {
  lassign $row clock - layout_last layout_first
  set last  [tree_latency $clock max_clock_tree_path]
  set first [tree_latency $clock min_clock_tree_path]
  puts "check_liberty: $clock tree $first to $last ps, layout $layout_first to $layout_last ps"
  if {$last eq "" || $first eq "" || [apart $last $layout_last] || [apart $first $layout_first]} {
    lappend failures "clock tree latency of $clock differs from the layout's"
    continue
  }
  lappend trees [list $clock clock_tree $last $first]
}

# ------------------------------------------------------------------
# Session that wrote the model
# ------------------------------------------------------------------

# One corner's libraries only, and no driving cell at the inputs, which
# the writer would count into every arc.
set channel [open $::env(CHECK_SESSION)]
set session [read $channel]
close $channel
set corners {}
foreach line [split $session \n] {
  if {[regexp {^library \S+_(SS|TT|FF)_} $line -> tag]} {
    lappend corners $tag
  }
}
set corners [lsort -unique $corners]
puts "check_liberty: session loaded corners $corners"
if {$corners ne [list $::env(CHECK_CORNER)]} {
  lappend failures "session loaded libraries of [join $corners { and }], not $::env(CHECK_CORNER) alone"
}

set channel [open [file rootname $::env(CHECK_SESSION)].sdc]
set applied [read $channel]
close $channel
set driven [regexp -all -line {^\s*set_driving_cell} $applied]
puts "check_liberty: $driven driving cells in the session's constraints"
if {$driven} {
  lappend failures "session's constraints set a driving cell at $driven inputs"
}

# The check arcs carry the derates of the session, which must be the mode's own.
proc derates {text} {
  lsort [regexp -all -inline -line {^\s*set_timing_derate.*$} $text]
}
set channel [open $::env(CHECK_SOURCE_SDC)]
set source_derates [derates [read $channel]]
close $channel
puts "check_liberty: [llength [derates $applied]] derates in the session, [llength $source_derates] in the source constraints"
if {[derates $applied] ne $source_derates} {
  lappend failures "session's derates differ from the source constraints'"
}

set shown {m_axis_tvalid m_axis_tdata[0] s_axis_a_tready apb_prdata[0] apb_pready scan_out[0] scan_out[16]
           m_axis_tready s_axis_a_tvalid s_axis_b_tdata[0] apb_psel apb_pwdata[4] scan_in[0] scan_in[16]}
set figures [concat $outputs $checks $trees]
set channel [open $figures_file w]
puts $channel [format "%-20s %-16s %9s %9s" port arc late_ps early_ps]
foreach row $figures {
  lassign $row port arc late early
  set line [format "%-20s %-16s %9.1f %9.1f" $port $arc $late $early]
  puts $channel $line
  if {$port in $shown} {
    puts "check_liberty: $line"
  }
}
close $channel

# ------------------------------------------------------------------
# Faster corner against the slower one
# ------------------------------------------------------------------

# A model written with both corners loaded carries the slow clock-to-output
# at the fast corner too, which hides hold misses at the chip.
if {[info exists ::env(CHECK_SLOWER)] && $::env(CHECK_SLOWER) ne ""} {
  set channel [open $::env(CHECK_SLOWER)]
  set slower  [lrange [split [string trim [read $channel]] \n] 1 end]
  close $channel
  set slow_ports {}
  foreach line $slower {
    lassign $line port arc late early
    if {$arc ne "clock_to_output"} continue
    set row [lsearch -exact -index 0 -inline $figures $port]
    if {$row eq "" || [lindex $row 2] >= 0.9 * $late || [lindex $row 3] >= 0.9 * $early} {
      lappend slow_ports $port
    }
  }
  if {[llength $slow_ports]} {
    lappend failures "clock-to-output is not below the slower corner's at [llength $slow_ports] outputs ([join [lrange $slow_ports 0 4] {, }])"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "check_liberty: FAIL $failure"
  }
  puts "check_liberty: [llength $failures] faults"
  exit 1
}
puts "check_liberty: PASS $lib_file"
