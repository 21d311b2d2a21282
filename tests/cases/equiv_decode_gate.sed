# ------------------------------------------------------------------
# equiv_decode_gate.sed
# Netlist fault: the APB decode's OR5 on paddr[7] becomes an AND5
# ------------------------------------------------------------------
/^  OR5x1_ASAP7_75t_[A-Z]* [^ ]* ($/ {
  :cell
  N
  /\n  );$/!b cell
  /\.[A-E](apb_paddr\[7\])/ s/^  OR5x1_/  AND5x1_/
}
