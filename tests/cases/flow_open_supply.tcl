# ------------------------------------------------------------------
# flow_open_supply.tcl
# Ground pin of the queue taken off its net
# ------------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    [$inst findITerm VSS] disconnect
  }
}
