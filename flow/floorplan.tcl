# ============================================================================
# floorplan.tcl : outline, macros, rows, pins and power grid
# ============================================================================

source flow/$::env(DESIGN).tcl
source flow/kit.tcl

read_verilog $::env(NETLIST)
link_design -hier $design
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/rc_$design.tcl

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

source flow/macros_$design.tcl

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   $macro_halo_x \
  -halo_width_y   $macro_halo_y \
  -row_min_width  $row_min_width

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/pins_$design.tcl

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

source flow/gates.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/grid_$design.tcl

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / $core_um2}]
puts [format "starting utilization %.1f%% (cells and macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $core_um2]

set out $::env(OUT)
write_db  $out/1_floorplan.odb
write_def $out/1_floorplan.def
