# ------------------------------------------------------------------
# handoff_other_cell.sed
# Netlist with one inverter of another size than in the layout
# ------------------------------------------------------------------
0,/ INVx1_ASAP7_75t_R /s// INVx2_ASAP7_75t_R /
