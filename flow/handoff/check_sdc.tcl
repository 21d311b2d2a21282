# ------------------------------------------------------------------
# check_sdc.tcl
# Read-back check of the resolved constraints
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set failures {}

# ------------------------------------------------------------------
# Plain delays
# ------------------------------------------------------------------

set channel [open $::env(CHECK_SDC)]
set written [read $channel]
close $channel

set referenced [regexp -all -line -- {-reference_pin} $written]
set sourced    [regexp -all -line -- {^\s*source\s|at_mean_arrival|mean_clock_arrival} $written]
puts "check_sdc: $referenced delays with a reference pin, $sourced lines that source or measure the tree"
if {$referenced} {
  lappend failures "$referenced delays still name a reference pin"
}
if {$sourced} {
  lappend failures "$sourced lines source a script or measure the tree"
}

set designs [lmap {line design} [regexp -all -inline -line {^current_design\s+(\S+)\s*$} $written] { set design }]
if {[llength $designs] && $designs ne [list $view_top]} {
  lappend failures "constraints name the design [join $designs {, }], not $view_top"
}

# Such constraints are not read at all.
if {[llength $failures]} {
  foreach failure $failures {
    puts "check_sdc: FAIL $failure"
  }
  exit 1
}

# ------------------------------------------------------------------
# Slacks against the source constraints
# ------------------------------------------------------------------

# The session knows a derivative's block by the layout's top module, so
# its constraints are read with the name that was checked above mapped
# back to it.
set sdc_file $::env(CHECK_SDC)
if {$view_top ne $top} {
  set sdc_file [file join [file dirname $::env(CHECK_SOURCE)] [file rootname [file tail $sdc_file]]_layout.sdc]
  set channel [open $sdc_file w]
  puts -nonewline $channel [regsub -all -line "^current_design $view_top\\s*$" $written "current_design $top"]
  close $channel
}

load_layout [string toupper $::env(CHECK_CORNER)]
read_spef $::env(CHECK_SPEF)
read_sdc $sdc_file

set channel [open $::env(CHECK_SOURCE)]
set source_rows [split [string trim [read $channel]] \n]
close $channel

set source_slacks {}
foreach row $source_rows {
  switch [lindex $row 0] {
    worst  { lassign $row - source_setup source_hold }
    spread { set spread [lindex $row 1] }
    port   { dict set source_slacks [lindex $row 1] [lrange $row 2 3] }
  }
}

foreach {check side given} [list setup max $source_setup hold min $source_hold] {
  set slack [worst_slack -$side]
  puts [format "check_sdc: worst %s slack %.3f ps, %.3f from the source constraints" $check $slack $given]
  if {abs($slack - $given) > 0.01} {
    lappend failures "worst $check slack differs from the source constraints'"
  }
}

proc port_slack {port side} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $from $port -path_delay $side]
  if {![llength $ends]} {
    return "-"
  }
  get_property [lindex $ends 0] slack
}

# The plain delays give up at most the reference's clock spread.
set looser  {}
set tighter {}
set worst_loss 0.0
dict for {name given} $source_slacks {
  set port [get_ports $name]
  foreach side {max min} source [lrange $given 0 1] {
    set slack [port_slack $port $side]
    if {$source eq "-" && $slack eq "-"} continue
    if {$source eq "-" || $slack eq "-" || $slack > $source + 0.01} {
      lappend looser $name
      continue
    }
    set worst_loss [expr {max($worst_loss, $source - $slack)}]
    if {$slack < $source - $spread - 0.01} {
      lappend tighter $name
    }
  }
}
puts [format "check_sdc: %d ports, at most %.3f ps below the source constraints (spread %.3f ps)" \
  [dict size $source_slacks] $worst_loss $spread]
if {[llength $looser]} {
  lappend failures "port slack is above the source constraints' at [llength $looser] ports ([join [lrange [lsort -unique $looser] 0 4] {, }])"
}
if {[llength $tighter]} {
  lappend failures "port slack is below the source constraints' by more than the reference spread at [llength $tighter] ports"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_sdc: FAIL $failure"
  }
  exit 1
}
puts "check_sdc: PASS $::env(CHECK_SDC)"
