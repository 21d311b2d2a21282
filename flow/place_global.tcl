# ------------------------------------------------------------------
# place_global.tcl
# Pins by edge and timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 3_pdn

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

# ingress on the west edge, A to the north, then B and C
set band [expr {$die_height / 3.0}]
foreach slope {a b c} index {2 1 0} {
  set low  [format %.3f [expr {$index * $band + 1.0}]]
  set high [format %.3f [expr {($index + 1) * $band - 1.0}]]
  set_io_pin_constraint -pin_names [get_ports s_axis_${slope}_*] -region left:$low-$high
}

set_io_pin_constraint -pin_names [get_ports m_axis_*] -region right:*

# clocks near the middle of the south edge, the rest of its ports around them
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk_core clk_apb}] \
  -region bottom:[format %.3f [expr {$middle - 8.0}]]-[format %.3f [expr {$middle + 8.0}]]
set_io_pin_constraint \
  -pin_names [get_ports {rst_core_n rst_apb_n apb_* scan_en test_mode scan_in* scan_out*}] \
  -region bottom:*

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2.0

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
