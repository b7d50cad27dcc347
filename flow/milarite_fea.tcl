# ============================================================================
# milarite_fea.tcl : top-level layout settings
# ============================================================================

set design milarite_fea
set build  $::env(LAYOUT_BUILD)

# ----------------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------------

set partition_cell        fea_lane
set bank_cell             fakeram_256x128
set macro_cells           [list $partition_cell $bank_cell]
set macro_lefs            [list $build/fea_lane/views/fea_lane.lef \
                                $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef]
set macro_libs            [list $build/fea_lane/views/fea_lane_@CORNER@.lib \
                                $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib]
set signal_layers         M2-M7
set clock_layers          M4-M7
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partition row sets the width: eight 90.144 um partitions with seven
# 10.08 um channels (791.71 um), and four 16.72 um log-bank macros, each
# with a 10.08 um channel on its west side for its pins and their hold
# buffers (107.2 um). Margins of 5.04 um west and 5.41 um east give
# 909.36 um, a multiple of 2.16 um. At 4:1 the die is 227.34 um high. The
# 119.34 um partitions stand on the north edge of the core and leave a strip
# of 103.68 um for the top's own logic.
set die_area              {0 0 909.36 227.34}
set core_area             {2.16 2.16 907.2 225.18}

# Partition row, lane 0 at the west end; the pitch is a multiple of 0.144 um
# so that every copy's pins fall on the top's M3 and M5 tracks.
set lane_x                5.04
set lane_pitch            100.224
set row_top               225.18

# Log banks east of lane 7, side by side
set bank_x                806.832
set bank_pitch            26.8

set macro_halo_x          1.08
set macro_halo_y          1.08
set row_min_width         14.0
set tap_distance          25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_order_file        pins/milarite_fea.pins
set south_pin_layer       M5
set south_span            {2.16 907.2}
set west_pin_layer        M4
set west_span             {20.0 80.0}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set m5_strap              {width 0.12  spacing 0.072 pitch 5.4    offset 0.3}
set m6_strap              {width 0.288 spacing 0.096 pitch 10.8   offset 0.513}
set m7_strap              {width 0.544 spacing 0.256 pitch 11.136}
set m8_strap              {width 1.8   spacing 1.0   pitch 5.6    offset 1.0}
set m9_bundle             {width 1.8   spacing 2.2   count 4}
set bump_pitch            {33.408 32.4}
set bump_size             16.0
set bank_m5_strap         {width 0.12  spacing 0.072 pitch 1.35   offset 0.405}
set bank_m6_strap         {width 0.288 spacing 0.096 pitch 2.7    offset 0.513}
set supply_pin_layer      M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set first_stage_register  stage1

# Chain k takes the top flops of lane clock k's tree and chain 8+k a band
# of the core tree's, bands west to east, so that band k lies under
# partition k. Each segment then enters its partition through a lockup.
set scan_chains           {}
set scan_ends             {}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend scan_chains $lane lane_clk$lane
  lappend scan_ends   $lane "u_lane$lane/scan_in\[4\]"
}
foreach lane {0 1 2 3 4 5 6 7} {
  lappend scan_chains [expr {8 + $lane}] core_clk
  lappend scan_ends   [expr {8 + $lane}] "u_lane$lane/scan_in\[0\]"
}
set scan_band_axis        x
set scan_out_buffer       BUFx2_ASAP7_75t_R
set lockup_cell           DLLx1_ASAP7_75t_R
set partition_report      $build/fea_lane/scan_chains.txt

# Repair must have split scan_en into a tree by the end of placement. No
# net of it may drive more pins than this.
set scan_enable_fanout    64

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The core trunk stands 6 um below the partition row, on M6 and M7 at
# double width and spacing, with a repeater every 160 um or less
# (specification, section 7.1). The top's own trunk starts at a buffer
# beside the clock mux and runs 50 um up to the strip's centre line, to
# four region points along it. At the clock-tree stage, trees that come
# more than 40 ps ahead of the latest are delayed by buffers, and trees of
# registers on paths between the levels more than 15 ps (section 7.2).
set trunk_buffer          BUFx12f_ASAP7_75t_SL
set trunk_drop            6.0
set trunk_repeater_pitch  160.0
set trunk_layers          M6-M7
set trunk_rule_width      {M6:M7 *2}
set trunk_rule_spacing    {M6:M7 *2}
set top_tap_buffer        BUFx12f_ASAP7_75t_SL
set top_trunk_height      50.0
set top_regions           4
set top_gate_cell         ICGx8DC_ASAP7_75t_SL
set top_balance_buffer    BUFx4f_ASAP7_75t_SL
set top_balance_window    40.0
set top_crossing_window   15.0
set top_balance_raise     -5.0

# Planned trees below the top's gates (planned_tree.tcl): top, mid and leaf
# levels, a leaf for 26 register loads, a log bank counting as 26
set tree_free_head        BUFx12f_ASAP7_75t_SL
set tree_top_buffer       BUFx24_ASAP7_75t_SL
set tree_mid_buffer       BUFx16f_ASAP7_75t_SL
set tree_leaf_buffer      BUFx12f_ASAP7_75t_SL
set tree_leaf_size        26
set tree_macro_load       26
set tree_leaf_fanout      8
set tree_mid_fanout       3
set tree_top_reach        0.3
set tree_head_fanout      6
# A leaf's sinks span at most 100 um (half perimeter). In run U11 the
# truth gate's local leaf held 28 pin registers over 170 um, with 283 um of
# wire, and its far registers' clock pins reached 69 ps at the typical
# corner, over sign-off's 60 ps; leaves of 92 to 105 um stayed under 65 ps
# at SS and 51 ps at TT.
set tree_leaf_reach       100.0
set tree_layers           M5-M6
set tree_rule_width       {M5:M6 *2}
set tree_rule_spacing     {M5:M6 *2}

set cts_buffers           {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer       BUFx12f_ASAP7_75t_SL
set cts_max_skew          25
set cts_max_slew          45
set cts_cluster_size      20
# The layout steps read timing as the sign-off does, by the tables with no
# crosstalk allowance (tools/hooks/timing_aim.tcl), so that repair mends
# the misses that the sign-off sees and pads no path it does not need.
set timing_reading        tables
# Hold and setup margins cover the spread between the two readings; each
# fast-corner buffer costs three times its delay on the setup side.
set hold_margin           4

# Leaves of the trees of registers on paths between the levels are brought
# into the window of section 7.2 on the routed layout: the partition's
# routed 413.4 ps less the 100 ps limit, plus 5 ps of margin and 15 ps for
# the trunk's movement between routes, up to 5 ps short of the top's
# 350 ps. Each step is a leaf cell and a delay cell ahead of it, with the
# shift that the slow-corner tables give under the derate.
set balance_window_low    333.4
set balance_window_high   345.0
set balance_rounds        3
# Clock-pin slew reported by the balance stage at SS above this; sign-off
# allows 60 ps at TT, and TT slews ran 0.77 to 0.86 of SS ones on the
# longest leaves of run U11.
set balance_slew_aim      68.0
set balance_steps {
  {BUFx12f_ASAP7_75t_SL  {}                    0.0}
  {BUFx12f_ASAP7_75t_L   {}                    6.0}
  {BUFx10_ASAP7_75t_SL   {}                    8.0}
  {BUFx8_ASAP7_75t_SL    {}                   13.2}
  {BUFx12f_ASAP7_75t_R   {}                   16.2}
  {BUFx12f_ASAP7_75t_SL  BUFx4f_ASAP7_75t_SL  22.2}
  {BUFx12f_ASAP7_75t_L   BUFx4f_ASAP7_75t_SL  28.2}
  {BUFx12f_ASAP7_75t_R   BUFx4f_ASAP7_75t_SL  38.4}
  {BUFx12f_ASAP7_75t_R   BUFx2_ASAP7_75t_R    56.9}
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A low density and a routing target of 0.8 spread the strip's cells into
# its mostly empty south part. Left denser, they gather under the partition
# pins, where the buses between the lanes run east and west, and overflow
# that band.
# Port nets kept with their buffers after placement (place.tcl)
set keep_port_nets        0
set place_density         0.25
set route_target          0.8
set place_seed            1
set slew_margin           10
set cap_margin            10
set setup_margin          5
set layer_adjustment      0.25

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# SLVT swaps stop at 30% of the cells, below the 32% limit, which bounds the
# run time; ends that missed already may lose 2 ps (recover_vt.tcl).
set vt_recovery           1
set vt_target_share       30.0
set vt_failing_loss       2.0
