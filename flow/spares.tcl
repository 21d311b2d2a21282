# ------------------------------------------------------------------
# spares.tcl
# Spare cell groups spread over each region
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 4_place_global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Group sites from the placed registers
# ------------------------------------------------------------------

# A region's registers are clustered into its group count by a few rounds
# of k-means, seeded along x, and each group sits at its cluster's centre.
# The groups then follow the region's logic wherever placement put it.
proc cluster_centres {points count} {
  set sorted [lsort -integer -index 0 $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sum_x sum_y members
      lappend moved [expr {$members > 0 ? [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]] : $centre}]
    }
    set centres $moved
  }
  return $centres
}

# mean distance from each group to its nearest neighbour in the region
proc mean_spacing {centres} {
  if {[llength $centres] < 2} {
    return 0.0
  }
  set total 0.0
  foreach centre $centres {
    set nearest -1
    foreach other $centres {
      if {$other eq $centre} {
        continue
      }
      set distance [expr {hypot([lindex $centre 0] - [lindex $other 0], [lindex $centre 1] - [lindex $other 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set total [expr {$total + $nearest}]
  }
  return [expr {$total / [llength $centres]}]
}

set region_sites {}
foreach {region pattern per_group} $spare_regions {
  set points {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} {
      continue
    }
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no register matches region $region ($pattern)"
  }
  set groups [expr {max(2, int(ceil(double([llength $points]) / $per_group)))}]
  dict set region_sites $region [list [llength $points] [cluster_centres $points $groups]]
}

# ------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------

# Each group is one tie cell and the group's cells side by side on one row,
# snapped to a row and a site; detailed placement legalizes them.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core [$block getCoreArea]

proc snap_y {y} {
  global core row_height
  set row [expr {int(double($y - [$core yMin]) / $row_height)}]
  return [expr {[$core yMin] + $row * $row_height}]
}

proc snap_x {x} {
  global core site_width
  set site [expr {int(double($x - [$core xMin]) / $site_width)}]
  return [expr {[$core xMin] + $site * $site_width}]
}

set clock_net  [[$block findBTerm clk_core] getNet]
set enable_net [$block findNet scan_en]
set spare_count 0
set tie_count   0

set report [open $reports/spares.rpt w]
puts $report [format "%-10s %9s %6s %12s" region registers groups "spacing (um)"]

dict for {region sites} $region_sites {
  lassign $sites registers centres
  puts $report [format "%-10s %9d %6d %12.1f" $region $registers [llength $centres] \
    [expr {[mean_spacing $centres] / $dbu}]]

  set group 0
  foreach centre $centres {
    set x [snap_x [expr {int([lindex $centre 0])}]]
    set y [snap_y [expr {int([lindex $centre 1])}]]
    set prefix [format "spare_%s_%02d" $region $group]
    incr group

    # tie cell first, then the group's cells side by side on one row
    set tie_master [$db findMaster $spare_tie]
    set tie  [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr tie_count
    set x [expr {$x + [$tie_master getWidth]}]

    foreach {master_name count} $spare_group {
      set master [$db findMaster $master_name]
      regsub {_ASAP7.*$} $master_name "" kind
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "CLK"} {
            $iterm connect $clock_net
          } elseif {$pin eq "SE"} {
            $iterm connect $enable_net
          } elseif {$pin ne "SI"} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![$master isSequential]} {
          $inst setDoNotTouch 1
        }
        set x [expr {$x + [$master getWidth]}]
        incr spare_count
      }
    }
    $tie_net setDoNotTouch 1
  }
}

puts $report [format "spare cells %d, tie cells %d" $spare_count $tie_count]
close $report
puts "spares: $spare_count spare cells and $tie_count tie cells"

connect_supplies

save_stage 4_spares
