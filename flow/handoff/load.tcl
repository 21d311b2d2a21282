# ------------------------------------------------------------------
# load.tcl
# Libraries and layout for the hand-off views
# ------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set views    $::env(HANDOFF_DIR)
set top      pallene_rvs

# The checks read the views under the name that they carry, which for a
# derivative differs from the layout's top module.
set view_top [expr {[info exists ::env(HANDOFF_NAME)] ? $::env(HANDOFF_NAME) : $top}]

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram7_128x64.lef]

# The SRAM macros ship one typical view, which serves both corners.
proc corner_libraries {corner} {
  global platform
  set libs {}
  foreach vt {LVT RVT SLVT} {
    lappend libs \
      $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs \
    $platform/lib/NLDM/fakeram7_64x256.lib \
    $platform/lib/NLDM/fakeram7_128x64.lib
  return $libs
}

proc read_physical_libraries {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# at most one corner a session
proc load_layout {{corner ""}} {
  read_physical_libraries
  if {$corner ne ""} {
    foreach lib [corner_libraries $corner] {
      read_liberty $lib
    }
  }
  read_def $::env(HANDOFF_DEF)
}
