# ------------------------------------------------------------------
# check_lef.tcl
# Read-back check of the LEF abstract against the layout
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set failures {}

load_layout
read_lef $::env(CHECK_LEF)

set db     [ord::get_db]
set block  [ord::get_db_block]
set master [$db findMaster $view_top]
if {$master eq "NULL"} {
  error "check_lef: $::env(CHECK_LEF) has no macro $view_top"
}
set dbu [[$db getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set die [$block getDieArea]
set die_width  [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
puts [format "check_lef: macro %.3f x %.3f um, layout %.3f x %.3f um" \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
  lappend failures "outline differs from the die area"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "class is [$master getType], not BLOCK"
}

# ------------------------------------------------------------------
# Pins, each with the shapes of its layout pin
# ------------------------------------------------------------------

proc box_list {boxes} {
  lsort [lmap box $boxes {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

set layout_pins [lmap bterm [$block getBTerms] { $bterm getName }]
set macro_pins  [lmap mterm [$master getMTerms] { $mterm getName }]
puts "check_lef: [llength $macro_pins] pins in the LEF, [llength $layout_pins] in the layout"

foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "pin $name is missing"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    lappend failures "pin $name is [$mterm getSigType], not [$bterm getSigType]"
  }
  set layout_boxes {}
  foreach bpin [$bterm getBPins] {
    lappend layout_boxes {*}[$bpin getBoxes]
  }
  set macro_boxes {}
  foreach mpin [$mterm getMPins] {
    lappend macro_boxes {*}[$mpin getGeometry]
  }
  if {[box_list $layout_boxes] ne [box_list $macro_boxes]} {
    lappend failures "pin $name has other shapes than in the layout"
  }
}
foreach name $macro_pins {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend failures "pin $name is not in the layout"
  }
}

# ------------------------------------------------------------------
# Supply pins on the top straps
# ------------------------------------------------------------------

foreach supply {VDD VSS} {
  set mterm [$master findMTerm $supply]
  if {$mterm eq "NULL"} {
    lappend failures "supply pin $supply is missing"
    continue
  }
  set layers [lsort -unique [lmap shape [box_list [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]] {
    lindex $shape 0
  }]]
  puts "check_lef: $supply on $layers"
  if {$layers ne {M8 M9}} {
    lappend failures "$supply is on $layers, not on M8 and M9"
  }
}

set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
puts "check_lef: obstructions on $obstructions"

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "check_lef: FAIL $failure"
  }
  exit 1
}
puts "check_lef: PASS $::env(CHECK_LEF)"
