# ------------------------------------------------------------------
# place.tcl
# Lane trial placement and stage timing
# ------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set out_dir   $::env(LANE_TRIAL_DIR)
set flavours  $::env(LANE_TRIAL_FLAVOURS)

set_thread_count 4

# ------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

foreach flavour $flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# RVT clock gate of the wrapper, and no other RVT cell
if {[lsearch $flavours RVT] < 0} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  set gate_only {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
} else {
  set gate_only {}
}

set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFASRHQN*} $gate_only]

read_verilog $out_dir/pallene_lane.v
link_design pallene_lane
read_sdc constraints/pallene_lane.sdc
source $platform/setRC.tcl

# fan-out as synthesized
source flow/lane_trial/fanout.tcl
report_register_fanout $fanout_limit
report_input_fanout $fanout_limit

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

initialize_floorplan -utilization 55 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
place_pins -hor_layers M4 -ver_layers M5

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

global_placement -timing_driven -density 0.65
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

source flow/lane_trial/stages.tcl
report_lane_stages $lane_stages
report_register_fanout $fanout_limit
report_input_fanout $fanout_limit
report_design_area
report_checks -path_delay max -group_path_count 4 -format end
report_checks -path_delay max -fields {fanout}
report_cell_usage
write_def $out_dir/pallene_lane_placed.def
