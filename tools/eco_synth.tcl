# ------------------------------------------------------------------
# eco_synth.tcl
# Synthesis of the new RTL of an ECO, optionally onto spare masters
# ------------------------------------------------------------------

set out_dir  $::env(SYNTH_OUT)
set lanes    $::env(LANES)
set sources  $::env(RTL_FILES)
set sdc_file $::env(SYNTH_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# SS corner, LVT first. The macros come last, because the first file sets the
# units (ps, fF) and theirs are in ns and pF.
set lib_dir $platform/lib/NLDM

foreach flavour {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef -tech    $platform/lef/asap7_tech_1x_201209.lef
read_lef -library $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $platform/lef/fakeram7_64x256.lef
read_lef -library $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# Flops only where a scan twin exists (DFFHQNx1 to x3 for SDFHx1 to x3), no
# latches, and no scan flop or clock gate that the RTL does not place.
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# The spare run of an ECO maps all combinational logic onto the masters of
# a spare group, so that its gates can be placed on spares. Flops, tie cells
# and macros stay as they are.
if {[info exists ::env(SYNTH_SPARES)] && $::env(SYNTH_SPARES) ne ""} {
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name in $::env(SYNTH_SPARES)} {
      continue
    }
    if {[regexp {^(DFFHQN|TIE|fakeram7_)} $name]} {
      continue
    }
    lappend dont_use $name
  }
}
set_dont_use $dont_use

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

read_rtl -top pallene_rvs -parameter LANES=$lanes {*}$sources

# Registers keep their names, copies and polarity, so that cell counts are
# honest and sign-off's comparison with the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the registers' mean clock arrival, so the clock
# tree is not charged against the ports here.
set_clock_latency 0 [get_clocks {clk_core clk_apb}]

# SLVT twins count 15% larger. At the default of 4% they took 44% of the
# cells of a trial, against the specification's 35%.
set_layout_estimate -figures {leak_price 0.15}

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/pallene_rvs.v
write_register_record $out_dir/registers.tsv

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_estimate             > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/timing.txt

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# standard cells apart from the seven macros
set cells       0
set flops       0
set slvt        0
set cell_area   0.0
set macros      0
set macro_area  0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[string match fakeram7_* $master]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

# The worst slack is the estimate's, with wires and port buffers; the ideal
# timing of report_checks leaves repair to the layout.
set estimate [open $out_dir/estimate.txt]
set slacks   [regexp -all -inline {slack (-?[0-9.]+)} [read $estimate]]
close $estimate
set worst    [tcl::mathfunc::min {*}[lmap {match value} $slacks { set value }]]

set summary [open $out_dir/summary.txt w]
puts $summary [format "%-16s %d"   lanes          $lanes]
puts $summary [format "%-16s %d"   cells          $cells]
puts $summary [format "%-16s %.1f" cell_area_um2  $cell_area]
puts $summary [format "%-16s %d"   flops          $flops]
puts $summary [format "%-16s %.1f" slvt_percent   [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-16s %d"   macros         $macros]
puts $summary [format "%-16s %.1f" macro_area_um2 $macro_area]
puts $summary [format "%-16s %.1f" worst_slack_ps $worst]
close $summary
