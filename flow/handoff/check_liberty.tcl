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

read_liberty $lib_file
set cell [lindex [get_lib_cells */pallene_rvs] 0]
if {$cell eq ""} {
  error "check_liberty: $lib_file has no cell pallene_rvs"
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
puts $channel "module pallene_rvs_bench ([join $ports {, }]);"
puts $channel [join $declarations \n]
puts $channel "  pallene_rvs block (\n[join $connections ",\n"]);"
puts $channel "endmodule"
close $channel

read_verilog $bench_file
link_design pallene_rvs_bench

# Clocks are propagated, so that the arcs carry the block's own tree.
create_clock -name clk_core -period 889  [get_ports clk_core]
create_clock -name clk_apb  -period 5000 [get_ports clk_apb]
set_propagated_clock [all_clocks]
set_input_transition 0  [all_inputs]
set_load             10 [all_outputs]

# ------------------------------------------------------------------
# Clock-to-output against the layout
# ------------------------------------------------------------------

# outputs that the layout times, with its figures
set channel [open $::env(CHECK_LAYOUT)]
set layout_rows [lrange [split [string trim [read $channel]] \n] 1 end]
close $channel

foreach row $layout_rows {
  set_output_delay 0 -clock [lindex $row 1] [get_ports [lindex $row 0]]
}

proc end_arrival {port side} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
}

set worst_gap 0.0
set worst_port ""
set apart     0
set outputs   {}
foreach row $layout_rows {
  lassign $row port clock layout_late layout_early
  set late  [end_arrival $port max]
  set early [end_arrival $port min]
  if {$late eq "" || $early eq ""} {
    lappend failures "no clock-to-output arc at $port"
    continue
  }
  lappend outputs [list $port clock_to_output $late $early]
  set gaps [list [expr {abs($late - $layout_late)}] [expr {abs($early - $layout_early)}]]
  if {[tcl::mathfunc::max {*}$gaps] > $worst_gap} {
    set worst_gap  [tcl::mathfunc::max {*}$gaps]
    set worst_port $port
  }
  if {[lindex $gaps 0] > max(1.0, 0.01 * $layout_late) || [lindex $gaps 1] > max(1.0, 0.01 * $layout_early)} {
    incr apart
  }
}
puts [format "check_liberty: %d outputs against the layout, %.2f ps apart at most (%s)" \
  [llength $outputs] $worst_gap $worst_port]
if {$apart} {
  lappend failures "clock-to-output differs from the layout by over 1% at $apart outputs"
}

# ------------------------------------------------------------------
# Setup and hold of a few inputs
# ------------------------------------------------------------------

set inputs {
  clk_core m_axis_tready
  clk_core s_axis_a_tvalid
  clk_core s_axis_b_tdata[0]
  clk_apb  apb_psel
  clk_apb  apb_pwdata[4]
}
foreach {clock port} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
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

set checks {}
foreach {clock port} $inputs {
  set setup [port_check $port max]
  set hold  [port_check $port min]
  if {$setup eq "" || $hold eq ""} {
    lappend failures "no setup or hold arc at $port"
    continue
  }
  lappend checks [list $port setup_hold $setup $hold]
}

set shown {m_axis_tvalid m_axis_tdata[0] s_axis_a_tready apb_prdata[0] apb_pready}
set figures [concat $outputs $checks]
set channel [open $figures_file w]
puts $channel [format "%-20s %-16s %9s %9s" port arc late_ps early_ps]
foreach row $figures {
  lassign $row port arc late early
  set line [format "%-20s %-16s %9.1f %9.1f" $port $arc $late $early]
  puts $channel $line
  if {$arc eq "setup_hold" || $port in $shown} {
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
