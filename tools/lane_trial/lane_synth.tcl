# ------------------------------------------------------------------
# lane_synth.tcl
# Lane trial synthesis at the slow corner
# ------------------------------------------------------------------

# words: output folder, threshold flavours (LVT RVT SLVT), aim, sources
set out_dir  [lindex $argv 0]
set flavours [lindex $argv 1]
set aim      [lindex $argv 2]
set sources  [lrange $argv 3 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

foreach flavour $flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# The clock gate wrapper names an RVT cell, so that flavour's
# sequential library is read in any case, for the gate alone.
if {[lsearch $flavours RVT] < 0} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  set gate_only {DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R}
} else {
  set gate_only {}
}

read_lef -tech    $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Scan flops come in after the floorplan.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFASRHQN*} $gate_only]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_rtl -top pallene_lane {*}$sources
set_thread_count 4

# Register copies written in the RTL must survive, and every register
# keeps its name and polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc constraints/pallene_lane.sdc

# The trial is timed under ideal clocks with the derate of the
# constraints, which the estimate does not take from them. The aim
# keeps back the share of the period that the clock tree, scan flops
# and routing take later.
set_layout_estimate -figures [list latency 0 derate 0.05 aim $aim]

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

synthesize -effort high

report_results             > $out_dir/results.txt
report_cell_usage          > $out_dir/cells.txt
report_estimate            > $out_dir/estimate.txt
report_checks -path_count 8 > $out_dir/checks.txt
write_netlist $out_dir/pallene_lane.v
