# ------------------------------------------------------------------
# spef.tcl
# Parasitics of the block for the hand-off
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_layout

# The extractor reads each cut's resistance from the technology, which the
# LEF leaves at 0, so the cuts are set there in ohms as in the layout
# settings. Signal routing stops at M7, so M8 and M9 need none.
set cut_resistances {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# one RC set in the kit, so one SPEF
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef
