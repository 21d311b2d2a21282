# ------------------------------------------------------------------
# flow_unconstrained.sdc
# Clocks alone, leaving every port path untimed
# ------------------------------------------------------------------

create_clock -name clk_core -period 889  [get_ports clk_core]
create_clock -name clk_apb  -period 5000 [get_ports clk_apb]
