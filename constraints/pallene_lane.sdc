# ------------------------------------------------------------------
# pallene_lane.sdc
# Lane trial constraints at the slow corner
# ------------------------------------------------------------------

# Times are in ps, the unit of the ASAP7 libraries.

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# on-chip variation
set_timing_derate -late  1.05
set_timing_derate -early 0.95

# ------------------------------------------------------------------
# Inputs from the broadcast registers
# ------------------------------------------------------------------

# Every input is a register of the broadcast unit. The driving cell
# gives the load part of its clock-to-output delay, and the input
# delay the unloaded part.
set lane_inputs [get_ports {rst scan_en in_* cfg_*}]

set_driving_cell -lib_cell DFFHQNx2_ASAP7_75t_L -from_pin CLK -pin QN $lane_inputs
set_input_delay  55 -clock clk $lane_inputs

# ------------------------------------------------------------------
# Outputs to the best-two selector
# ------------------------------------------------------------------

# The score registers are the selector's input registers, so the
# outputs need only reach the selector's first gates.
set_output_delay 300 -clock clk [all_outputs]
set_load         2   [all_outputs]

# ------------------------------------------------------------------
# Test
# ------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
