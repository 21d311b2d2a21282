# ------------------------------------------------------------------
# spares_settings.tcl
# Small spare tables beside the spare check cases
# ------------------------------------------------------------------

set spare_group {
  INVx2_ASAP7_75t_L    1
  SDFHx1_ASAP7_75t_L   1
}
set spare_tie        TIELOx1_ASAP7_75t_L

set spare_regions {
  lane0     {^g_lane\[0\]\.}                 2
  apb       {^(u_apb_regs|u_core_reset)\.}   3
}
