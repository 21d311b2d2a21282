# ------------------------------------------------------------------
# layout.tcl
# LEF abstract and netlist of the block
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_layout

# M1 to M9 belong to the block over its whole area, so each layer in use
# is closed as one obstruction.
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# netlist without taps and fill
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
write_verilog -remove_cells $physical_only $views/$top.v
