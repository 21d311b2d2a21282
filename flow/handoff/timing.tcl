# ------------------------------------------------------------------
# timing.tcl
# Liberty timing model of the block in one mode and corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set mode   $::env(HANDOFF_MODE)
set corner [string toupper $::env(HANDOFF_CORNER)]
set name   ${top}_${mode}_[string tolower $corner]

load_layout $corner
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# the SDC measures port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

write_timing_model -library_name $name -cell_name $top $views/$name.lib

# ------------------------------------------------------------------
# Session record
# ------------------------------------------------------------------

# libraries loaded and constraints applied while the model was written
set channel [open $::env(HANDOFF_SESSION) w]
foreach lib [get_libs *] {
  puts $channel "library [get_name $lib]"
}
close $channel
write_sdc -digits 3 [file rootname $::env(HANDOFF_SESSION)].sdc

# ------------------------------------------------------------------
# Layout figures for the read-back check
# ------------------------------------------------------------------

set channel [open $::env(HANDOFF_FIGURES) w]
puts $channel [format "%-16s %-20s %-10s %9s %9s" kind port clock late_ps early_ps]

proc figure {kind port clock late early} {
  global channel
  puts $channel [format "%-16s %-20s %-10s %9.2f %9.2f" $kind $port $clock $late $early]
}

foreach clock [all_clocks] {
  figure period [get_name $clock] [get_name $clock] [get_property $clock period] [get_property $clock period]
}

# The model's checks carry the block's derates and leave the clock
# uncertainty to the chip, so inputs are timed here the same way.
set_clock_uncertainty 0 [all_clocks]

proc input_clock {port} {
  if {[regexp {^(apb_|rst_apb_n$|scan_in\[16\]$)} $port]} {
    return clk_apb
  }
  return clk_core
}

# With the input at the clock edge, setup is the period less the slack and
# hold is the slack's negative.
proc port_check {port side} {
  set ends [find_timing_paths -from $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set slack  [get_property [lindex $ends 0] slack]
  set period [get_property [get_property [lindex $ends 0] endpoint_clock] period]
  return [expr {$side eq "max" ? $period - $slack : -$slack}]
}

# The reset pins are bounded by a maximum delay alone. test_mode is held by
# case analysis, and so is scan_en in func mode. In shift mode scan_en
# reaches registers of both clocks, which one input clock cannot show.
set untimed {clk_core clk_apb rst_core_n rst_apb_n scan_en test_mode}

foreach port [get_ports -filter "direction == input" *] {
  set port_name [get_name $port]
  if {$port_name in $untimed} continue
  set clock [input_clock $port_name]
  set_input_delay 0 -clock $clock $port
  set setup [port_check $port max]
  set hold  [port_check $port min]
  if {$setup eq "" || $hold eq ""} {
    puts $channel [format "%-16s %-20s %-10s %9s %9s" no_check $port_name $clock - -]
  } else {
    figure setup_hold $port_name $clock $setup $hold
  }
}

# Delay arcs of the model carry no derate: the chip derates them.
unset_timing_derate

proc port_arrival {port side} {
  set ends [find_timing_paths -to $port -path_delay $side]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  list [get_name [get_property $end startpoint_clock]] \
    [get_property [lindex [get_property $end points] end] arrival]
}

foreach port [get_ports -filter "direction == output" *] {
  set late  [port_arrival $port max]
  set early [port_arrival $port min]
  if {$late eq "" || $early eq ""} continue
  figure clock_to_output [get_name $port] [lindex $late 0] [lindex $late 1] [lindex $early 1]
}

# ------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------

# Every sink sets the range of the model's clock tree arcs; the registers
# alone give the mean that the chip balances to.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

set latency_file [open $::env(HANDOFF_LATENCY) w]
puts $latency_file [format "%-10s %7s %9s %9s %9s %9s %9s" clock sinks first_ps last_ps registers mean_ps spread_ps]
foreach clock {clk_core clk_apb} {
  set earliest {}
  set latest   {}
  set midpoints {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    lappend earliest $early
    lappend latest   $late
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    lappend midpoints [expr {($early + $late) / 2}]
  }
  set first [tcl::mathfunc::min {*}$earliest]
  set last  [tcl::mathfunc::max {*}$latest]
  set mean  [expr {[tcl::mathop::+ {*}$midpoints] / [llength $midpoints]}]
  set spread [expr {[tcl::mathfunc::max {*}$midpoints] - [tcl::mathfunc::min {*}$midpoints]}]
  figure clock_tree $clock $clock $last $first
  puts $latency_file [format "%-10s %7d %9.2f %9.2f %9d %9.2f %9.2f" $clock [llength $earliest] $first $last \
    [llength $midpoints] $mean $spread]
}

# each SRAM's clock pin, behind its clock gate
puts $latency_file ""
puts $latency_file [format "%-40s %9s %9s" sram early_ps late_ps]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  puts $latency_file [format "%-40s %9.2f %9.2f" [string map {\\ ""} [$inst getName]] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $latency_file
close $channel
