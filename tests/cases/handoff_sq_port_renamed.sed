# ------------------------------------------------------------------
# handoff_sq_port_renamed.sed
# Netlist with the port test_mode renamed throughout
# ------------------------------------------------------------------
s/\([ (]\)test_mode\([,;)]\)/\1test_mode_n\2/g
