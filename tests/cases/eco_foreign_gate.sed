# ------------------------------------------------------------------
# eco_foreign_gate.sed
# Spare netlist fault: a NAND2x1 becomes a NAND2x2
# ------------------------------------------------------------------

0,/^  NAND2x1_ASAP7_75t_L /s//  NAND2x2_ASAP7_75t_L /
