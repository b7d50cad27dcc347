# ============================================================================
# grid_fea_lane.tcl : partition power grid, M1 rails to M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 \
  -width   [dict get $m5_strap width] \
  -spacing [dict get $m5_strap spacing] \
  -pitch   [dict get $m5_strap pitch] \
  -offset  [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 \
  -width   [dict get $m6_strap width] \
  -spacing [dict get $m6_strap spacing] \
  -pitch   [dict get $m6_strap pitch] \
  -offset  [dict get $m6_strap offset]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Delay-line macros, whose supply pins are M4 bars. Each draws 3.5 mW, so
# M5 straps over them stand four times as dense as over the logic.
define_pdn_grid -name delay_line -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid delay_line -layer M5 \
  -width   [dict get $macro_m5_strap width] \
  -spacing [dict get $macro_m5_strap spacing] \
  -pitch   [dict get $macro_m5_strap pitch] \
  -offset  [dict get $macro_m5_strap offset]
add_pdn_connect -grid delay_line -layers {M4 M5}
add_pdn_connect -grid delay_line -layers {M5 M6}

pdngen
