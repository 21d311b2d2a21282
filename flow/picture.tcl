# ------------------------------------------------------------------
# picture.tcl
# Picture of a layout from its DEF
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without supply wires, and signal and clock wires
# only where asked
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) == 1 ? "true" : "false"}]
save_image \
  -width          $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  $::env(PICTURE_PNG)
