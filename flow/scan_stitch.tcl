# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 4_spares

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------

# Walks from a clock pin back through buffers, inverters and clock gates
# to the clock port.
proc clock_port {net} {
  global clock_cache
  set name [$net getName]
  if {[info exists clock_cache($name)]} {
    return $clock_cache($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      set input  ""
      if {[string match ICG* $master]} {
        set input [$driver findITerm CLK]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set input [$driver findITerm A]
      }
      if {$input ne "" && [$input getNet] ne "NULL"} {
        set port [clock_port [$input getNet]]
      }
    }
  }
  set clock_cache($name) $port
  return $port
}

set domains [dict create clk_core {} clk_apb {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set port  ""
  if {[$clock getNet] ne "NULL"} {
    set port [clock_port [$clock getNet]]
  }
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------

# Flops are cut into bands of equal count from south to north, and each
# band is walked in narrow columns, up one and down the next.
set column_width [expr {int(4.0 * $dbu)}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {flops} {
  global column_width
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set column [expr {$x / $column_width}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc split_bands {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_center $inst] 1] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set total [llength $sorted]
  set bands {}
  set start 0
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {$total / $count + ($band < $total % $count ? 1 : 0)}]
    lappend bands [snake [lrange $sorted $start [expr {$start + $size - 1}]]]
    incr start $size
  }
  return $bands
}

# ------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low; the tie goes once nothing reads it.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties  {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

proc stitch {chain flops} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "scan_out\[$chain\]" $previous
}

proc chain_length {flops} {
  global dbu
  set length 0
  set last   ""
  foreach inst $flops {
    set here [inst_center $inst]
    if {$last ne ""} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    }
    set last $here
  }
  return [expr {double($length) / $dbu}]
}

set chains  [split_bands [dict get $domains clk_core] $scan_core_chains]
lappend chains {*}[split_bands [dict get $domains clk_apb] 1]
set numbers {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  lappend numbers $chain
}
lappend numbers $scan_apb_chain

set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s %10s  %-s" chain clock flops length_um "first flop"]
foreach flops $chains chain $numbers {
  stitch $chain $flops
  set clock [expr {$chain == $scan_apb_chain ? "clk_apb" : "clk_core"}]
  puts $report [format "%-6d %-9s %6d %10.1f  %-s" $chain $clock [llength $flops] [chain_length $flops] [[lindex $flops 0] getName]]
}
close $report

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

# Loads are cut across their longer side until each group fits one
# buffer, and the buffers are grouped the same way a level up.
proc iterm_center {iterm} {
  return [inst_center [$iterm getInst]]
}

proc group_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_center $iterm] $index] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
  set split  [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat \
    [group_loads [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [group_loads [lrange $sorted $split end] $limit]]
}

# Buffers that placement put on the enable are taken out first, and every
# pin below them is joined to the port net again. An inverter is a load of
# its own: it drives the SRAM wrappers' hold terms, which need the enable
# inverted.
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$below ne "NULL"} {
        lappend loads {*}[enable_loads $below]
        odb::dbNet_destroy $below
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [$block findNet scan_en]
set buffer     [$db findMaster $scan_buffer]
set sinks      [enable_loads $enable_net]
foreach iterm $sinks {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
set count      0
set level      0
while {1} {
  set loads {}
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $scan_fanout} {
    break
  }
  incr level
  foreach group [group_loads $loads $scan_fanout] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [iterm_center $iterm] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set name [format "scan_en_buffer_%d_%d" $level $count]
    set inst [odb::dbInst_create $block $buffer $name]
    set net  [odb::dbNet_create $block "${name}_net"]
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $enable_net
    [$inst findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
}
puts "scan_stitch: [llength $chains] chains, [llength $sinks] enable pins, $count buffers in $level levels"

connect_supplies

save_stage 5_scan_stitch
