# ------------------------------------------------------------------
# place_global.tcl
# Pins by edge and timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 3_pdn

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# The pins keep release 1.2.1's places, so that either speed grade drops into
# the same place on the chip. Release 1.2.1 placed them by edge, with ingress
# on the west edge (A to the north, then B and C) and egress on the east edge.
# The clocks sit near the middle of the south edge, with reset, APB and test
# around them.
source [file join [file dirname [info script]] $pin_table]

set placed_pins {}
foreach pin $frozen_pins {
  lassign $pin name layer x y width height
  if {[get_ports $name] eq ""} {
    error "place_global: pin $name of the frozen outline is no port of the netlist"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $name
}

# every signal port has a frozen place; the supply ports join the grid
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed_pins && $name ni {VDD VSS}} {
    error "place_global: port $name has no place in the frozen outline"
  }
}

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# Target density is the free area's starting fill plus a margin for the
# repairs and the scan enable tree.
set movable_area 0.0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {![$inst isFixed]} {
    set movable_area [expr {$movable_area + [master_area $master]}]
  }
}
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set fill       [expr {$movable_area / ($core_area - $macro_area)}]
set density    [format %.2f [expr {$fill + $density_margin}]]
puts [format "place_global: movable %.1f um2, free fill %.3f, density %s" $movable_area $fill $density]

global_placement \
  -timing_driven \
  -virtual_cts \
  -density     $density \
  -random_seed $place_seed

estimate_parasitics -placement
report_wns
report_tns

save_stage 4_place_global
