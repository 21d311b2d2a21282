# ------------------------------------------------------------------
# flow_unmatched_constraint.sdc
# Func constraints with a port that does not exist
# ------------------------------------------------------------------

source constraints/pallene_rvs_func.sdc

set_output_delay -clock clk_core -max 400 [get_ports m_axis_tstrb]
