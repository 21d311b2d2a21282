# ------------------------------------------------------------------
# handoff_dropped_pin.sed
# LEF abstract that lacks the m_axis_tvalid pin
# ------------------------------------------------------------------
/^  PIN m_axis_tvalid$/,/^  END m_axis_tvalid$/d
