# ------------------------------------------------------------------
# flow_macro_overlap.tcl
# Second bank of slope A moved onto the first, off grid
# ------------------------------------------------------------------

set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set first [[lindex $banks 0] getBBox]
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation [expr {[$first xMin] + 1001}] [expr {[$first yMin] + 5003}]
