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
# first synthesis gives 33,362 cells of 5,136 um2 beside the three register
# files of 8.36 x 33.6 um (843 um2), so the core needs 5,979 / 0.54 =
# 11,072 um2: W = sqrt(11,072 * 3 / 4) = 91.1 um and H = 121.5 um. With
# 1.08 um margins the die is 93.024 um wide, a multiple of 0.144 um so that
# its M3 and M5 pin tracks fall on the top's tracks, and 124.2 um high for
# 452 rows. The core of 90.828 x 122.04 um then starts at 53.9%.
set die_area              {0 0 93.024 124.2}
set core_area             {1.08 1.08 91.944 123.12}
set target_utilization    54.0

# Delay-line column on the west edge, north end first, pins facing east
set column_x              1.08
set column_top            123.12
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
set pins_west             {0.5 30.8}
set pins_middle           {31.0 62.0}
set pins_east             {62.2 92.5}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width            0.018
set m5_strap              {width 0.12  spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap              {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer      M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# First-stage register of fea_sync2 and fea_reset_sync; both stages of
# every synchronizer stay plain flops.
set first_stage_register  stage1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density         0.62
set place_seed            1
set dont_use              {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set slew_margin           10
set cap_margin            10
set setup_margin          0
set layer_adjustment      0.25

