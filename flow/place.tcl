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
