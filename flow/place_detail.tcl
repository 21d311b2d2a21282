# ------------------------------------------------------------------
# place_detail.tcl
# Port buffers, electrical repair and legal placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 5_scan_stitch

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ------------------------------------------------------------------
# Legalize
# ------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose -report_file_name $reports/placement_faults.rpt

connect_supplies

estimate_parasitics -placement
report_wns
report_tns

save_stage 6_place_detail
