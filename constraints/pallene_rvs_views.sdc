# ------------------------------------------------------------------
# pallene_rvs_views.sdc
# Functional constraints for the block's timing views
# ------------------------------------------------------------------

# The views take the functional constraints without the input driving cell.
# Some timing model writers count that cell into every arc (17 ps more
# clock-to-output here), and the chip adds its own driver at each pin.
set views_func_sdc [file join [file dirname [info script]] pallene_rvs_func.sdc]

set views_channel [open $views_func_sdc]
set views_text    [read $views_channel]
close $views_channel

regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*$} $views_text {} views_text
eval $views_text
