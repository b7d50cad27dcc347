# ============================================================================
# place.tcl : global placement, repair and detailed placement
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/1_scan.odb
source flow/kit.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
source flow/rc_$design.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Row ends beside the macros
# ----------------------------------------------------------------------------

# The rows east of the delay-line column start inside the first strap pitch,
# whose strap falls in the macros' halo, so their rails are fed from the east
# only. Two clock buffers at one such row end dropped 4.8 mV (0.69% against
# 0.5%), so the rows take no cells up to the first strap.
if {[info exists row_end_strap]} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set macro_east  {}
  set macro_south {}
  set macro_north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_east  [$box xMax]
      lappend macro_south [$box yMin]
      lappend macro_north [$box yMax]
    }
  }
  set row_start [expr {[tcl::mathfunc::max {*}$macro_east] + round($macro_halo_x * $dbu)}]

  # the fixed end caps at the row starts stay outside it
  set cap_east $row_start
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box xMin] >= $row_start && [$box xMin] < $row_start + $dbu} {
      set cap_east [expr {max($cap_east, [$box xMax])}]
    }
  }
  set core_west [[$block getCoreArea] xMin]
  set pitch     [expr {round([dict get $row_end_strap pitch] * $dbu)}]
  set first     [expr {$core_west + round([dict get $row_end_strap offset] * $dbu)}]
  set strap_x   [expr {$first + $pitch * int(ceil(($row_start - $first) / double($pitch)))}]
  set south     [expr {[tcl::mathfunc::min {*}$macro_south] - round($macro_halo_y * $dbu)}]
  set north     [expr {[tcl::mathfunc::max {*}$macro_north] + round($macro_halo_y * $dbu)}]
  odb::dbBlockage_create $block $cap_east $south $strap_x $north
  puts [format "row ends: no cells from %.3f to %.3f um beside the macros" \
    [expr {$cap_east / double($dbu)}] [expr {$strap_x / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $route_target \
  -density     $place_density \
  -random_seed $place_seed
write_db $out/2_1_global.odb

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are stitched by location once the flops have their global places
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own. In the partition the port
# nets are then kept, because a later repair took the reset port's buffer
# out and left the port on two flops (sign-off port_buffers, first release
# trial of fea_lane). At the top, kept port nets left 33 buffer inputs over
# the slew limit in the release run, since the repairs could no longer
# move their buffers to the pins.
buffer_ports -inputs -outputs
if {$keep_port_nets} {
  set clock_ports [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]]
  set kept_port_nets 0
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set buffered 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![string match BUF* [get_property [get_property $pin instance] ref_name]]} {
        set buffered 0
      }
    }
    if {$buffered} {
      set_dont_touch $net
      incr kept_port_nets
    }
}
puts "place: $kept_port_nets port nets kept with their buffers"
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Long wires across the strip are sized and buffered for setup here, before
# the tree, so that the paths left over are the ones that need RTL changes.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
detailed_placement
check_placement

# Supply pins left off the grid stop the flow here
source flow/check_supplies.tcl
if {[llength $supply_faults]} {
  error "supply faults: [lrange $supply_faults 0 4]"
}
write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source flow/report_timing.tcl

# ----------------------------------------------------------------------------
# Congestion probe
# ----------------------------------------------------------------------------

# A global route of the placed cells, not kept, to read routing demand
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose
