# ============================================================================
# trunk_milarite_fea.tcl : core clock trunk to the eight partitions
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Root net
# ----------------------------------------------------------------------------

# The core clock mux is the one cell that the core_clk port drives
set port_net [[$block findBTerm core_clk] getNet]
set mux ""
foreach iterm [$port_net getITerms] {
  set mux [$iterm getInst]
}
set root_net [output_net $mux]
puts "trunk: core clock mux [$mux getName], root net [$root_net getName]"

# Partition clock pins, west to east
set lane_pins {}
foreach iterm [$root_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $partition_cell]} {
    set box [$iterm getBBox]
    lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $iterm]
  }
}
set lane_pins [lsort -integer -index 0 $lane_pins]
if {[llength $lane_pins] != 8} {
  error "trunk: expected eight partition clock pins on [$root_net getName], found [llength $lane_pins]"
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

# Three levels of equal branches below the root node, each level halving
# the span, so every partition pin sees the same wire and the same cells.
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_y      [expr {[lindex $lane_pins 0 1] - round($trunk_drop * $dbu)}]
set leaf_y       [expr {[lindex $lane_pins 0 1] - round($trunk_leaf_drop * $dbu)}]

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "trunk: net [$net getName] has no driving cell"
}

proc new_stage {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  place_near $inst $x $y
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# A trunk buffer at (x, y) fed from the driver of input_net. Repeaters stand
# along the way, north or south first, at most trunk_repeater_pitch apart,
# so that equal branches get equal stages.
proc trunk_buffer {block master name x y input_net} {
  global dbu trunk_repeater_pitch
  lassign [driver_location $input_net] from_x from_y
  set rise [expr {$y - $from_y}]
  set run  [expr {$x - $from_x}]
  set length [expr {abs($rise) + abs($run)}]
  set stages [expr {int(ceil($length / ($trunk_repeater_pitch * $dbu)))}]
  set net $input_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= abs($rise)} {
      set stage_x $from_x
      set stage_y [expr {$from_y + ($rise < 0 ? -$along : $along)}]
    } else {
      set stage_x [expr {$from_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
      set stage_y $y
    }
    lassign [new_stage $block $master ${name}_r$stage $stage_x $stage_y $net] repeater net
  }
  return [new_stage $block $master $name $x $y $net]
}

# Node positions from the leaves up: pair, quad and root midpoints
set pair_x {}
foreach {west east} $lane_pins {
  lappend pair_x [expr {([lindex $west 0] + [lindex $east 0]) / 2}]
}
set quad_x {}
foreach {west east} $pair_x {
  lappend quad_x [expr {($west + $east) / 2}]
}
set root_x [expr {([lindex $quad_x 0] + [lindex $quad_x 1]) / 2}]

# The port drives the mux's input alone, with no buffer between them: the
# mux's 0.5 fF input is a smaller load than a buffer's, and a buffer there
# cost the trunk 26 ps at SS in route_05.
set mux_box [$mux getBBox]

# The mux stays at the pin and drives only a buffer beside it; that buffer
# drives the wire north to the root node, where the trunk and the top's
# tap start.
place_near $mux [$mux_box xMin] [$mux_box yMin]
lassign [trunk_buffer $block $trunk_master clk_trunk_pin [$mux_box xMax] [$mux_box yMin] $root_net] pin_inst north_net
lassign [trunk_buffer $block $trunk_master clk_trunk_root $root_x $trunk_y $north_net] root_inst root_out
set quad_nets {}
foreach x $quad_x index {0 1} {
  lassign [trunk_buffer $block $trunk_master clk_trunk_l1_$index $x $trunk_y $root_out] inst net
  lappend quad_nets $net
}
set pair_nets {}
foreach x $pair_x index {0 1 2 3} {
  lassign [trunk_buffer $block $trunk_master clk_trunk_l2_$index $x $trunk_y \
    [lindex $quad_nets [expr {$index / 2}]]] inst net
  lappend pair_nets $net
}

# Leaf buffers stand at the partition pins and drive them alone
set leaf_nets {}
foreach pin $lane_pins index {0 1 2 3 4 5 6 7} {
  set parent [lindex $pair_nets [expr {$index / 2}]]
  lassign $pin x y iterm
  lassign [trunk_buffer $block $trunk_master clk_trunk_leaf_$index $x $leaf_y $parent] inst net
  $iterm disconnect
  $iterm connect $net
  lappend leaf_nets $net
}

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

# The top's own sinks hang off the root node through a tap buffer, on a
# local tree that the tree builder makes.
lassign [trunk_buffer $block [[ord::get_db] findMaster $top_tap_buffer] clk_top_tap $root_x \
  [expr {$trunk_y - round($top_tap_drop * $dbu)}] $north_net] tap_inst top_tap_net
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $mux || $inst eq $pin_inst} {
    continue
  }
  $iterm disconnect
  $iterm connect $top_tap_net
}
puts "trunk: root at [expr {$root_x / double($dbu)}] [expr {$trunk_y / double($dbu)}],\
 [llength [$top_tap_net getITerms]] top sinks on the tap"

# The trunk is placed by hand and kept as built
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|top_tap)} [$inst getName]] || $inst eq $mux} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Its nets too, from the port to the partition pins and the tap, or the
# tree builder buffers them again
set trunk_nets [list $port_net $root_net]
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|top_tap_r)} [$net getName]]} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
puts "trunk: [llength $trunk_nets] nets kept as built"

# Trunk wires on the layers and rule of the derivation
create_ndr -name trunk_wide -width $trunk_rule_width -spacing $trunk_rule_spacing
foreach net $trunk_nets {
  if {$net eq $port_net} {
    continue
  }
  assign_ndr -ndr trunk_wide -net [$net getName]
  set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}

# ----------------------------------------------------------------------------
# Trees below the trunk
# ----------------------------------------------------------------------------

# The tree builder makes the rest in one pass: the wire from the mux to the
# root node, the top's trees below the tap and behind its clock gates, and
# the lane clocks. It balances the tap's sinks against the partitions'
# insertion that their timing views give, and leaves the trunk as built.
set cts_extra_args {}
