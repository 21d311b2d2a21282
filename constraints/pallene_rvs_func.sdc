# ------------------------------------------------------------------
# pallene_rvs_func.sdc
# Functional mode constraints of the solver
# ------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------

# SDC_GRADE names the grade in MHz. Each grade sets the core period and the
# stream budgets, 65% of the period at ingress and 45% at egress.
if {![info exists ::env(SDC_GRADE)]} {
  error "SDC_GRADE is not set: give 1125 or 1250"
}

switch -- $::env(SDC_GRADE) {
  1125 {
    set core_period    889
    set ingress_budget 578
    set egress_budget  400
  }
  1250 {
    set core_period    800
    set ingress_budget 520
    set egress_budget  360
  }
  default {
    error "SDC_GRADE $::env(SDC_GRADE) is no speed grade: give 1125 or 1250"
  }
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_apb  -period 5000 [get_ports clk_apb]

set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_apb}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode holds the scan muxes on data and the reset synchronizers in
# use. Shift mode times scan_en, and the shift step of the layout's repair
# mends its paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays and their setup
# and hold requirements carry 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells
set_timing_derate -cell_check -early 1.10 $sram_cells
set_timing_derate -cell_check -late  1.10 $sram_cells

# ------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

# ingress A, B and C on clk_core
set ingress_inputs  [get_ports -filter "direction == input"  s_axis_*]
set ingress_outputs [get_ports -filter "direction == output" s_axis_*]

set_input_delay  {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# egress on clk_core
set egress_inputs  [get_ports -filter "direction == input"  m_axis_*]
set egress_outputs [get_ports -filter "direction == output" m_axis_*]

set_input_delay  {*}$core_outside -max $egress_budget $egress_inputs
set_input_delay  {*}$core_outside -min 0   $egress_inputs
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# configuration on clk_apb
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_outside -max 2500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# test: chains 0 to 15 on clk_core, chain 16 on clk_apb
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

set core_scan_inputs  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set apb_scan_input    [get_ports {scan_in[16]}]
set apb_scan_output   [get_ports {scan_out[16]}]

set_input_delay  {*}$core_outside -max 400  $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 400  $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 2500 $apb_scan_input
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_input
set_output_delay {*}$apb_outside  -max 2500 $apb_scan_output
set_output_delay {*}$apb_outside  -min 0    $apb_scan_output

# Both test pins reach registers of both clocks. The case analysis above holds
# them here, so these budgets bound no path in this mode.
set test_inputs [get_ports {scan_en test_mode}]

set_input_delay {*}$core_outside -max 400  $test_inputs
set_input_delay {*}$core_outside -min 0    $test_inputs
set_input_delay {*}$apb_outside  -max 2500 $test_inputs -add_delay
set_input_delay {*}$apb_outside  -min 0    $test_inputs -add_delay

# ------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends at the first stage
# of a two-stage synchronizer (commit request and acknowledge, core enable, the
# sticky flags) or at a shadow register that loads from the transfer set only
# after the synchronized request, while the set stands still. Each is bounded
# to one core period without clock latency, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]

# ------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------

# Each reset pin is asynchronous. It feeds the first stage of its domain's
# reset synchronizer and the test bypass mux, which the timer may not see as
# closed. Both paths are bounded to one core period, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
