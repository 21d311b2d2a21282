# ------------------------------------------------------------------
# settings.tcl
# Layout settings of the solver, by stage
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Platform and libraries
# ------------------------------------------------------------------

set platform       $::env(PLATFORM_DIR)
set threads        $::env(THREADS)
set results        $::env(FLOW_RESULTS)
set reports        $::env(FLOW_REPORTS)
set top            pallene_rvs

set tech_lef       $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs     [list \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram7_128x64.lef]

# slow corner; the macros ship one typical view under this name
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
  $platform/lib/NLDM/fakeram7_64x256.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib

# fast corner for hold, with the same typical macro views
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs \
  $platform/lib/NLDM/fakeram7_64x256.lib \
  $platform/lib/NLDM/fakeram7_128x64.lib

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# pallene_rvs is the released 3:2 block, pallene_rvs_sq the square
# derivative of the same netlist
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "pallene_rvs"}]
if {$layout ni {pallene_rvs pallene_rvs_sq}} {
  error "settings: unknown layout $layout"
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set site_name        asap7sc7p5t
set utilization      0.54        ;# cells after scan swap plus macros, over core
set aspect_wide      1.5         ;# core width over height
set core_margin      1.08        ;# die edge to core, four rows
set frozen_die_width  238.140    ;# um, outline frozen with the RTL at 54% and 3:2
set frozen_die_height 159.570
set macro_arrangement three_columns_north
set pin_table        pins.tcl
set bank_master      fakeram7_64x256
set queue_master     fakeram7_128x64
set ingress_strip    16.2        ;# west edge to bank column A
set bank_channel     12.0        ;# pin channel east of each column
set bank_gap         0.48        ;# between the banks of a column, for pins at the facing edges
set macro_halo_x     2.16
set macro_halo_y     1.08
set macro_y_grid     0.048       ;# M4 track pitch, keeps macro pins on track
set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# The square keeps the released area in 714 rows. Of its two candidates,
# three columns of two at the north edge with the lanes south of them
# routed with less congestion and less broadcast wire than two columns of
# three along the west edge (runs R40 and R41).
if {$layout eq "pallene_rvs_sq"} {
  set frozen_die_width  194.940
  set frozen_die_height 194.940
  set macro_arrangement three_columns_north
  set pin_table         pins_sq.tcl
}
if {[info exists ::env(MACRO_ARRANGEMENT)] && $::env(MACRO_ARRANGEMENT) ne ""} {
  set macro_arrangement $::env(MACRO_ARRANGEMENT)
}

# pins by edge, in microns from the die corner
set pin_layer_hor    M4
set pin_layer_ver    M5

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.300
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513
set m7_width         0.544
set m7_spacing       0.352
set m7_pitch         10.8
set m7_offset        2.0
set m8_width         1.6
set m8_spacing       1.6
set m8_pitch         12.5
set m8_offset        5.0
set m9_width         1.6
set m9_spacing       1.6
set m9_pitch         12.5
set m9_offset        5.0
set macro_m5_pitch   2.16
set grid_halo        0.54        ;# inside the row halo, so edge rails reach a strap
set m6_m7_cut_pitch  0.078
set m8_m9_cut_pitch  0.114

# M8 and M9 have no resistance in the platform's RC file
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_core_chains 16
set scan_apb_chain   16          ;# scan_in and scan_out bit of the APB chain
set scan_buffer      BUFx4_ASAP7_75t_R
set scan_fanout      24

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set density_margin   0.10        ;# over the free area's starting fill
set place_seed       1
set setup_margin     0           ;# ps kept in hand by setup repair

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# One group: master and count. Inputs go to the group's tie cell, outputs
# stay open. The flop is left free for the tree builder and the stitcher.
set spare_group {
  INVx2_ASAP7_75t_L    2
  NAND2x1_ASAP7_75t_L  2
  NOR2x1_ASAP7_75t_L   2
  NAND3x1_ASAP7_75t_L  1
  NOR3x1_ASAP7_75t_L   1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  BUFx4_ASAP7_75t_L    1
  SDFHx1_ASAP7_75t_L   1
}
set spare_tie        TIELOx1_ASAP7_75t_L

# Region, register name expression, registers per group. Control regions
# get a group for fewer registers than the lane and broadcast datapath.
set spare_regions {
  lane0     {^g_lane\[0\]\.}                                    250
  lane1     {^g_lane\[1\]\.}                                    250
  lane2     {^g_lane\[2\]\.}                                    250
  lane3     {^g_lane\[3\]\.}                                    250
  broadcast {^u_broadcast\.}                                    250
  solver    {^(u_best_two|u_target_solver|u_egress)\.}           150
  ingress   {^(g_slope\[[0-9]\]\.u_ingress|u_loader|u_frame_ctrl)\.} 150
  apb       {^(u_apb_regs|u_config_sync|u_core_reset|u_apb_reset)\.} 150
}
set spare_box_trim   0.05        ;# share of registers left out at each side of a region's box

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

set clock_wire_layer   M5
set sram_clock_lead    60        ;# ps, SRAM clock pins ahead of their channel registers
set sram_buffer        BUFx12f_ASAP7_75t_R
set sram_tap_buffer    BUFx12f_ASAP7_75t_R
set sram_gate_offset   1.5       ;# um, SRAM clock gate beyond its pin buffer
set sram_tap_delay_min 80        ;# ps, tap to SRAM pin through its clock gate, range of the nets tried
set sram_tap_delay_max 200
set sram_tap_tries     16
set cts_setup_margin   10        ;# ps kept in hand for routing
set hold_margin        5         ;# ps, at SS and FF

# A hold buffer at a flop's output also delays its other loads, and one such
# buffer took 46 ps from a multiply path. Hold repair leaves this much setup
# slack on every path it touches.
set hold_setup_margin  20        ;# ps, at SS

# options of the hold repair that the tools' make include gives, if any
set hold_options [expr {[info exists ::env(LAYOUT_HOLD_OPTIONS)] ? $::env(LAYOUT_HOLD_OPTIONS) : ""}]

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set route_adjustment   0.25      ;# global routing capacity held back on M2 to M7
set route_setup_margin 5         ;# ps
set route_hold_margin  10        ;# ps; detailed routing takes up to 5 ps of it at FF
set route_slew_margin  10        ;# percent of the slew limits, for what detailed routing adds
set route_wns_floor    -9        ;# ps; detailed routing starts only above it
set route_end_iter     64
set fill_masters       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set rc_rules           $platform/rcx_patterns.rules

# ohms a cut: the platform's via resistances (setRC.tcl), and V9 as V8
set cut_resistances    {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# Chip-level flat timing has read hold inside a block 4 to 6 ps worse than
# the block alone, so the block keeps 6 ps at sign-off. Sign-off has read
# hold at FF up to 3.4 ps below the ECO's own extraction (run R17), so the
# ECO aims 6 ps above 6.
set eco_hold_margin    12        ;# ps, at SS and FF on extracted parasitics
set eco_hold_buffer    BUFx2_ASAP7_75t_R
set eco_hold_buffer_setup 40     ;# ps of setup slack at SS that an endpoint needs to take one
