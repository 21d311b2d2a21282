# ------------------------------------------------------------------
# pallene_rvs_shift.sdc
# Scan shift mode constraints of the solver
# ------------------------------------------------------------------

# Times in ps and capacitances in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The tester shifts both domains at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb  -period 10000 [get_ports clk_apb]

set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_apb}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_apb}]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Shift mode bypasses the reset synchronizers. scan_en is left free and timed
# on its tester budget below, because it must settle between the last shift
# edge and the capture edge at every scan mux, clock gate and SRAM select.
# Both inputs of each scan mux are then timed.
set_case_analysis 1 [get_ports test_mode]

# Both resets are held inactive while the chains shift, so the bypassed pins
# reach no flop.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_apb_n]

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

# Every port takes the tester's budget at 100 MHz.
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]
set apb_outside  [at_mean_arrival clk_apb]

# ingress A, B and C, and egress, on clk_core
set core_inputs  [get_ports -filter "direction == input"  {s_axis_* m_axis_*}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# configuration on clk_apb
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$apb_outside -max 4000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# test: chains 0 to 15 on clk_core, chain 16 on clk_apb
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}

set core_scan_inputs  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_outputs [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set apb_scan_input    [get_ports {scan_in[16]}]
set apb_scan_output   [get_ports {scan_out[16]}]

set_input_delay  {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0    $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0    $core_scan_outputs
set_input_delay  {*}$apb_outside  -max 4000 $apb_scan_input
set_input_delay  {*}$apb_outside  -min 0    $apb_scan_input
set_output_delay {*}$apb_outside  -max 4000 $apb_scan_output
set_output_delay {*}$apb_outside  -min 0    $apb_scan_output

# scan enable, into registers of both clocks
set scan_enable [get_ports scan_en]

set_input_delay {*}$core_outside -max 4000 $scan_enable
set_input_delay {*}$core_outside -min 0    $scan_enable
set_input_delay {*}$apb_outside  -max 4000 $scan_enable -add_delay
set_input_delay {*}$apb_outside  -min 0    $scan_enable -add_delay

# Each register is timed from scan_en against its own clock. The same pin
# edge launched on the other clock would fall under the crossing bound below,
# which is meant for the functional crossings, so it is bounded by one shift
# period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_apb]  -through $scan_enable -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_apb]

# ------------------------------------------------------------------
# Crossings between clk_core and clk_apb
# ------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends at the first stage
# of a two-stage synchronizer (commit request and acknowledge, core enable, the
# sticky flags) or at a shadow register that loads from the transfer set only
# after the synchronized request, while the set stands still. Each is bounded
# to one functional core period of the faster grade (800 ps), without clock
# latency, and hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
