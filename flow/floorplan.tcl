# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, tracks and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(FLOW_SDC)
set_wire_values

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ------------------------------------------------------------------
# Area after scan replacement
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![synchronizer_flop [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

foreach lib [$db getLibs] {
  set found [$lib findSite $site_name]
  if {$found ne "NULL" && $found ne ""} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline is frozen with the RTL. It was sized once for the starting
# utilization and aspect from the scan-swapped netlist of run R08, and the
# rows and sites must fit it exactly.
set core_width  [expr {$frozen_die_width - 2 * $core_margin}]
set core_height [expr {$frozen_die_height - 2 * $core_margin}]
foreach {size pitch} [list $core_width $site_width $core_height $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "floorplan: the frozen core size $size um is no multiple of $pitch um"
  }
}
set core_llx    $core_margin
set core_lly    $core_margin
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]
set die_urx     [expr {$core_urx + $core_margin}]
set die_ury     [expr {$core_ury + $core_margin}]

puts [format "floorplan: cells %.1f um2 after scan swap, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_urx $die_ury \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site_name

# ------------------------------------------------------------------
# Routing tracks
# ------------------------------------------------------------------

# layer  x_offset  x_pitch  y_offset  y_pitch
set track_table {
  M1     0.009     0.036    0.009     0.036
  M3     0.009     0.036    0.009     0.036
  M4     0.009     0.036    0.012     0.048
  M5     0.012     0.048    0.012     0.048
  M6     0.012     0.048    0.016     0.064
  M7     0.016     0.064    0.016     0.064
  M8     0.116     0.080    0.116     0.080
  M9     0.116     0.080    0.116     0.080
  Pad    0.116     0.080    0.116     0.080
}
foreach {layer x_offset x_pitch y_offset y_pitch} $track_table {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 tracks repeat in groups of seven within each cell row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# The slope and the bank are read from the generate indices of each bank
# wrapper (slope 0, 1, 2 for A, B, C), so a renamed instance stops the
# floorplan here rather than placing a bank in the wrong column.
proc bank_position {name} {
  set plain [string map {\\ ""} $name]
  if {![regexp {slope\[([0-2])\]} $plain -> slope] ||
      ![regexp {bank\[([01])\]} $plain -> bank]} {
    error "floorplan: no slope and bank index in the name of $name"
  }
  return [list [lindex {a b c} $slope] $bank]
}

set banks {}
set queue ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $bank_master} {
    dict set banks [bank_position [$inst getName]] $inst
  } elseif {$master_name eq $queue_master} {
    set queue $inst
  }
}
if {[dict size $banks] != 6 || $queue eq ""} {
  error "floorplan: found [dict size $banks] banks and [llength $queue] queue"
}

set bank_cell   [$db findMaster $bank_master]
set queue_cell  [$db findMaster $queue_master]
set bank_width  [expr {double([$bank_cell getWidth]) / $dbu}]
set bank_height [expr {double([$bank_cell getHeight]) / $dbu}]
set queue_width [expr {double([$queue_cell getWidth]) / $dbu}]
set queue_high  [expr {double([$queue_cell getHeight]) / $dbu}]

set column_x [snap_up [expr {$core_llx + $ingress_strip}] $site_width]
set top_y    [snap_down [expr {$core_ury - $bank_height}] $macro_y_grid]
switch $macro_arrangement {
  three_columns_north {
    # one column a slope at the north edge, bank 0 above bank 1, pins east
    foreach slope {a b c} {
      foreach bank {0 1} {
        set inst [dict get $banks [list $slope $bank]]
        set y    [expr {$top_y - $bank * ($bank_height + $bank_gap)}]
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY -exact
      }
      set column_x [snap_up [expr {$column_x + $bank_width + $bank_channel}] $site_width]
    }
  }
  two_columns_west {
    # one row a slope, A to the north, bank 0 in the west column, pins east
    foreach bank {0 1} {
      foreach slope {a b c} row {0 1 2} {
        set inst [dict get $banks [list $slope $bank]]
        set y    [snap_down [expr {$top_y - $row * ($bank_height + $bank_gap)}] $macro_y_grid]
        place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation MY -exact
      }
      set column_x [snap_up [expr {$column_x + $bank_width + $bank_channel}] $site_width]
    }
  }
  default {
    error "floorplan: unknown macro arrangement $macro_arrangement"
  }
}

# queue in the north-east corner, pins west
set queue_x [snap_down [expr {$core_urx - $queue_width}] $site_width]
set queue_y [snap_down [expr {$core_ury - $queue_high}] $macro_y_grid]
place_macro -macro_name [$queue getName] -location [list $queue_x $queue_y] -orientation R0 -exact

foreach inst [concat [dict values $banks] $queue] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y

save_stage 1_floorplan
