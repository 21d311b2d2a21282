# ------------------------------------------------------------------
# scan_replace.tcl
# Plain flops swapped for their scan twins
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan_replace: no scan_en net"
}

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# The twin has two more pins, so each flop is made again under its own
# name and the old one removed.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[synchronizer_flop $name]} {
    lappend kept $name
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}

puts "scan_replace: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach name [lsort $kept] {
  puts "scan_replace: kept $name"
}

# ------------------------------------------------------------------
# Supplies of the new cells
# ------------------------------------------------------------------

connect_supplies

save_stage 2_scan_replace
