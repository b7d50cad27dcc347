# ============================================================================
# pins_fea_lane.tcl : partition pins on the south edge
# ============================================================================

# Raw word and lane clock in the west third
set_io_pin_constraint -region bottom:[join $pins_west -] \
  -pin_names [get_ports {lane_raw* lane_status* lane_clk lane_rst_n}]

# Truth share in the middle third
set_io_pin_constraint -region bottom:[join $pins_middle -] \
  -pin_names [get_ports {truth_*}]

# Entry port, register bus, controls and test in the east third
set_io_pin_constraint -region bottom:[join $pins_east -] \
  -pin_names [get_ports {entry_* reg_* lane_active lane_enable core_rst_n scan_* test_mode}]

# Core clock at the centre of the edge
set centre [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2.0}]
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -force_to_die_boundary

place_pins \
  -hor_layers       M4 \
  -ver_layers       $pin_layers_vertical \
  -corner_avoidance 0.5 \
  -min_distance     2 \
  -min_distance_in_tracks
