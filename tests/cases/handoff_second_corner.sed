# ------------------------------------------------------------------
# handoff_second_corner.sed
# Session record with one FF library loaded beside the SS ones
# ------------------------------------------------------------------
$a\
library asap7sc7p5t_SEQ_RVT_FF_nldm_220123
