# ============================================================================
# fea_lane.tcl : lane partition layout settings
# ============================================================================

set design fea_lane

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

set macro_cells           {fakeregfile_128x64}
set macro_lefs            [list $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef]
set macro_libs            [list $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib]
set signal_layers         M2-M6
set clock_layers          M4-M6
set pin_layers_vertical   {M3 M5}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is sized for 54% starting utilization at 3:4 (W:H). The
# synthesis at HIST_BINS = 8 gives 30,491 cells of 4,726 um2 beside the
# three register files of 8.36 x 33.6 um (843 um2), so the core needs
# 5,569 / 0.54 = 10,312 um2: W = sqrt(10,312 * 3 / 4) = 87.9 um and
# H = 117.3 um. With 1.08 um margins the die is 90.144 um wide, a multiple
# of 0.144 um so that its M3 and M5 pin tracks fall on the top's tracks, and
# 119.34 um high for 434 rows. The core of 87.984 x 117.18 um then starts
# at 54.0%.
set die_area              {0 0 90.144 119.34}
set core_area             {1.08 1.08 89.064 118.26}
set target_utilization    54.0

# Delay-line column on the west edge, north end first, pins facing east
set column_x              1.08
set column_top            118.26
set column_orientation    MY

# Rows are kept 3.24 um clear of the column's pin side for pin escape, and
# 1.08 um above and below it.
set macro_halo_x          3.24
set macro_halo_y          1.08
set row_min_width         14.0
set tap_distance          25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Thirds of the south edge, in um
set pins_west             {0.5 29.8}
set pins_middle           {30.0 60.0}
set pins_east             {60.2 89.6}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set m5_strap              {width 0.12  spacing 0.072 pitch 2.7 offset 0.3}
set m6_strap              {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set macro_m5_strap        {width 0.12  spacing 0.072 pitch 1.35 offset 0.3}
set supply_pin_layer      M6
set row_end_strap         $m5_strap

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# First-stage register of fea_sync2 and fea_reset_sync; both stages of
# every synchronizer stay plain flops.
set first_stage_register  stage1

# Chain and the clock port of its tree. The core tree's flops are split
# into bands stacked south to north in chain order.
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 lane_clk
}
set scan_band_axis        y
set scan_ends             {}
set scan_out_buffer       BUFx2_ASAP7_75t_R
set lockup_cell           DLLx1_ASAP7_75t_R

# Repair must have split scan_en into a tree by the end of placement. No
# net of it may drive more pins than this.
set scan_enable_fanout    64

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Registers on port paths must stay within 30 ps of their clock's mean
# arrival, and clock pins within 60 ps of slew at the typical corner.
set cts_buffers           {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer       BUFx12f_ASAP7_75t_SL
set cts_max_skew          25
set cts_max_slew          45
set cts_cluster_size      20
# The layout steps read timing as the sign-off does, by the tables with no
# crosstalk allowance (tools/hooks/timing_aim.tcl), so that repair mends
# the misses that the sign-off sees and pads no path it does not need.
set timing_reading        tables
set hold_margin           8
set cts_extra_args        {}

# Core tree planned by tree_fea_lane.tcl: gate, top, mid and leaf levels,
# then delay buffers that bring the early branches and groups up to the
# latest, balanced with the pin driven by the trunk's pair-node cell
# (runs/cts_06_partition_tree.rst). Set to 0 for the tree builder's tree.
set planned_tree          1
set tree_gate_cell        ICGx8DC_ASAP7_75t_SL
set tree_free_head        BUFx6f_ASAP7_75t_SL
set tree_top_buffer       BUFx24_ASAP7_75t_SL
set tree_mid_buffer       BUFx16f_ASAP7_75t_SL
set tree_leaf_buffer      BUFx12f_ASAP7_75t_SL
set tree_leaf_size        26
set tree_macro_load       26
set tree_leaf_fanout      8
set tree_mid_fanout       3
set tree_top_reach        0.3
set tree_head_fanout      0
set tree_layers           M5-M6
set tree_rule_width       {M5:M6 *2}
set tree_rule_spacing     {M5:M6 *2}
set tree_pin_driver       BUFx12f_ASAP7_75t_SL
set tree_balance_buffer   BUFx4f_ASAP7_75t_SL
set tree_balance_step     16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Port nets kept with their buffers after placement (place.tcl)
set keep_port_nets        1
set place_density         0.62
set route_target          1.0
set place_seed            1
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set slew_margin           10
set cap_margin            10
set setup_margin          5
set layer_adjustment      0.25

