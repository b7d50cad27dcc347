# ============================================================================
# routed_repair.tcl : timing repair on extracted routed wires
# ============================================================================

# Repairs setup and hold on extracted parasitics, routes the changes again
# and undoes a round that loses. Remaining router markers are mended last.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin  $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args   [list -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]
set markers [finish_route]
puts "router markers left: $markers"
