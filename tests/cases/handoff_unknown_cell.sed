# ------------------------------------------------------------------
# handoff_unknown_cell.sed
# Netlist with one buffer of a cell the kit lacks
# ------------------------------------------------------------------
0,/ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_Q /
