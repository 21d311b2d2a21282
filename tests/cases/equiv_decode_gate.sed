# ------------------------------------------------------------------
# equiv_decode_gate.sed
# Netlist fault: the APB decode's AND3 on paddr[7] inverted and paddr[6]
# becomes an OR3
# ------------------------------------------------------------------
/^  AND3x1_ASAP7_75t_[A-Z]* [^ ]* ($/ {
  :cell
  N
  /\n  );$/!b cell
  /\.B(apb_paddr\[6\])/ s/^  AND3x1_/  OR3x1_/
}
