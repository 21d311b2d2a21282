# ------------------------------------------------------------------
# check_netlist.tcl
# Read-back check of the netlist against the cell LEFs
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set failures {}

read_physical_libraries
read_verilog $::env(CHECK_NETLIST)
link_design $view_top

set block     [ord::get_db_block]
set instances [$block getInsts]
set masters   [lsort -unique [lmap inst $instances { [$inst getMaster] getName }]]
set macros    [llength [lmap inst $instances { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
puts "check_netlist: [llength $instances] instances of [llength $masters] masters, $macros of them macros"

# ports against the LEF abstract, read after the link
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $view_top]
if {$master eq "NULL"} {
  error "check_netlist: $::env(CHECK_LEF) has no macro $view_top"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
puts "check_netlist: [llength $ports] ports, [llength $lef_pins] signal pins in the LEF"
if {[lsort $ports] ne [lsort $lef_pins]} {
  lappend failures "ports differ from the LEF's signal pins"
}

# every signal pin of every instance is on a net
set open_pins 0
foreach inst $instances {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr open_pins
    }
  }
}
puts "check_netlist: $open_pins open inputs"
if {$open_pins} {
  lappend failures "$open_pins instance inputs are on no net"
}

# ------------------------------------------------------------------
# Instances against the layout's own netlist
# ------------------------------------------------------------------

# Taps and fill are left out of both, as the view leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signal_pins] && ![$master isBlock]} {
      lappend physical_only [$master getName]
    }
  }
}

set view_cells {}
foreach inst $instances {
  dict set view_cells [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]
}

set channel [open $::env(CHECK_LAYOUT_NETLIST)]
set layout_cells {}
while {[gets $channel line] >= 0} {
  if {![regexp {^ ([A-Za-z][A-Za-z0-9_]*) \\?([^ (]+) *\(} $line -> cell name]} continue
  if {$cell in {input output inout wire module} || $cell in $physical_only} continue
  dict set layout_cells [string map {\\ ""} $name] $cell
}
close $channel

set differing {}
dict for {name cell} $layout_cells {
  if {![dict exists $view_cells $name] || [dict get $view_cells $name] ne $cell} {
    lappend differing $name
  }
}
dict for {name cell} $view_cells {
  if {![dict exists $layout_cells $name]} {
    lappend differing $name
  }
}
puts "check_netlist: [dict size $layout_cells] instances in [file tail $::env(CHECK_LAYOUT_NETLIST)], [llength $differing] differ"
if {[llength $differing]} {
  lappend failures "[llength $differing] instances differ from the layout netlist ([join [lrange $differing 0 4] {, }])"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check_netlist: FAIL $failure"
  }
  exit 1
}
puts "check_netlist: PASS $::env(CHECK_NETLIST)"
