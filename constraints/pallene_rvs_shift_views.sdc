# ------------------------------------------------------------------
# pallene_rvs_shift_views.sdc
# Shift mode constraints for the block's timing views
# ------------------------------------------------------------------

# As for the functional views, the input driving cell is left out, so that
# the model holds only the block's own delays.
set views_shift_sdc [file join [file dirname [info script]] pallene_rvs_shift.sdc]

set views_channel [open $views_shift_sdc]
set views_text    [read $views_channel]
close $views_channel

regsub -all -line {^[ \t]*set_driving_cell([^\n]*\\\n)*[^\n]*$} $views_text {} views_text
eval $views_text
