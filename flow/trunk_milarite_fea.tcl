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

# Repeaters from the driver of input_net towards (x, y), leaving the last
# stretch to the caller; returns the net that arrives there.
proc trunk_wire {block master name x y input_net} {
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
  return $net
}

# The port drives the mux's input alone, with no buffer between them: the
# mux's 0.5 fF input is a smaller load than a buffer's, and a buffer there
# cost the trunk 26 ps at SS in route_05. The mux stands at the pin, so
# that the port's driver sees no wire.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core_box [$block getCoreArea]
place_near $mux [expr {$port_x - [[$mux getMaster] getWidth] - round(0.54 * $dbu)}] [$core_box yMin]
set mux_box [$mux getBBox]

# The mux drives only a buffer beside it, which drives the wire north to
# the root node.
lassign [trunk_buffer $block $trunk_master clk_trunk_pin [$mux_box xMax] [$mux_box yMin] $root_net] pin_inst north_net

# Every node holds one buffer for each branch, so that no buffer drives two
# branch wires; a node's buffers share the wire that arrives there.
proc node_buffers {block master name x y arriving count} {
  global dbu
  set nets {}
  for {set branch 0} {$branch < $count} {incr branch} {
    set offset [expr {($branch - ($count - 1) / 2.0) * round(1.08 * $dbu)}]
    lassign [new_stage $block $master ${name}_$branch [expr {$x + $offset}] $y $arriving] inst net
    lappend nets $net
  }
  return $nets
}

set root_arrival [trunk_wire $block $trunk_master clk_trunk_root $root_x $trunk_y $north_net]
set root_nets [node_buffers $block $trunk_master clk_trunk_root $root_x $trunk_y $root_arrival 2]
set quad_nets {}
foreach x $quad_x index {0 1} {
  set arrival [trunk_wire $block $trunk_master clk_trunk_l1_$index $x $trunk_y [lindex $root_nets $index]]
  lappend quad_nets {*}[node_buffers $block $trunk_master clk_trunk_l1_$index $x $trunk_y $arrival 2]
}

# The pair nodes' buffers drive the partition pins directly, with no leaf
# buffer at the pin.
set leaf_nets {}
foreach x $pair_x index {0 1 2 3} {
  set arrival [trunk_wire $block $trunk_master clk_trunk_l2_$index $x $trunk_y [lindex $quad_nets $index]]
  lappend leaf_nets {*}[node_buffers $block $trunk_master clk_trunk_l2_$index $x $trunk_y $arrival 2]
}
foreach pin $lane_pins net $leaf_nets {
  set iterm [lindex $pin 2]
  $iterm disconnect
  $iterm connect $net
}

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

# The top's own sinks are split by x into regions, whose centres the top
# trunk reaches. Each region holds a copy of each region gate with
# registers there, and a head buffer for its free registers, which stands
# in for a gate's delay; the log banks take a gate copy of their own.
# Below each, a planned tree of equal levels reaches the sinks.
source flow/planned_tree.tcl

set top_gates {}
set top_free  {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $mux || $inst eq $pin_inst || [$iterm isOutputSignal]} {
    continue
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend top_gates $inst
  } else {
    lappend top_free $iterm
  }
}

# Registers on paths between the levels: those that launch into a
# partition input, and those that capture from a partition output. They
# take trees of their own, which the balance holds near the late end, so
# that the skew across levels stays inside its limit while the other top
# registers may come early.
set crossing [dict create]
set lane_cells [get_cells -filter "ref_name == $partition_cell" *]
proc crossing_mark {pin} {
  global crossing
  if {[catch {get_property $pin instance} inst] || $inst eq ""} {
    return
  }
  set db_inst [sta::sta_to_db_inst $inst]
  if {$db_inst ne "NULL"} {
    dict set crossing [$db_inst getName] 1
  }
}
foreach path [find_timing_paths -path_delay max -to [get_pins -of_objects $lane_cells -filter "direction == input"] \
                -group_path_count 1000000 -endpoint_path_count 1] {
  crossing_mark [get_property $path startpoint]
}
foreach path [find_timing_paths -path_delay max -through [get_pins -of_objects $lane_cells -filter "direction == output"] \
                -group_path_count 1000000 -endpoint_path_count 1] {
  crossing_mark [get_property $path endpoint]
}
puts "trunk: [dict size $crossing] top cells on paths between the levels"
proc sink_key {iterm key} {
  global crossing
  return [expr {[dict exists $crossing [[$iterm getInst] getName]] ? "${key}x" : $key}]
}

proc sink_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return $x
}

# Regions of equal width between the 2nd and 98th percentiles of the sinks
set sink_xs {}
foreach gate $top_gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sink_xs [sink_x $iterm]
    }
  }
}
foreach iterm $top_free {
  lappend sink_xs [sink_x $iterm]
}
set sink_xs [lsort -real $sink_xs]
set low_x  [lindex $sink_xs [expr {int(0.02 * [llength $sink_xs])}]]
set high_x [lindex $sink_xs [expr {int(0.98 * [llength $sink_xs])}]]
set region_width [expr {($high_x - $low_x) / double($top_regions)}]
proc region_of {x} {
  global low_x region_width top_regions
  return [expr {max(0, min($top_regions - 1, int(floor(($x - $low_x) / $region_width))))}]
}
set region_x {}
for {set region 0} {$region < $top_regions} {incr region} {
  lappend region_x [expr {$low_x + ($region + 0.5) * $region_width}]
}

# Top trunk: its own buffer beside the mux, a tap at the strip's middle
# and a balanced tree of node pairs down to the region points, all on the
# strip's centre line, so that no region tree climbs to the core trunk.
set tap_master [[ord::get_db] findMaster $top_tap_buffer]
set top_y      [expr {[$core_box yMin] + round($top_trunk_height * $dbu)}]
set tap_x      [expr {($low_x + $high_x) / 2}]
lassign [new_stage $block $tap_master clk_top_pin [expr {[$mux_box xMin] - round(1.08 * $dbu)}] \
  [$mux_box yMin] $root_net] top_pin_inst top_pin_net
set tap_arrival [trunk_wire $block $tap_master clk_top_tap $tap_x $top_y $top_pin_net]

# Node pairs level by level; the last level's buffers drive the region
# points' gate copies and heads over their own branch wire.
set nodes [list [list $tap_x $tap_arrival clk_top_tap $top_regions]]
set region_nets {}
while {[llength $nodes]} {
  set next {}
  foreach node $nodes {
    lassign $node x arriving name count
    set branches [node_buffers $block $tap_master $name $x $top_y $arriving 2]
    set half [expr {$count / 2}]
    foreach branch $branches side {-1 1} index {0 1} {
      if {$half == 1} {
        lappend region_nets $branch
        continue
      }
      set child_x [expr {$x + $side * $half / 2.0 * $region_width}]
      set child [trunk_wire $block $tap_master ${name}_$index $child_x $top_y $branch]
      lappend next [list $child_x $child ${name}_$index $half]
    }
  }
  set nodes $next
}

# Gate copies and head buffers at the region points. The log banks' copy
# stands under the banks instead, since their clock pins lie 84 um north
# of the strip.
proc copy_place {iterms x key} {
  global region_y dbu
  if {$key ne "banks"} {
    return [list $x $region_y]
  }
  set xs {}
  set low ""
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {$low - round(3.0 * $dbu)}]
}

set tree_insts {}
set tree_nets  {}
set gate_master [[ord::get_db] findMaster $top_gate_cell]
set region_y [expr {$top_y + round(1.08 * $dbu)}]
set heads {}
foreach gate $top_gates {
  set gate_name [lindex [split [$gate getName] .] 0]
  set gclk_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gclk_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend groups banks $iterm
    } else {
      dict lappend groups [sink_key $iterm [region_of [sink_x $iterm]]] $iterm
    }
  }
  set first 1
  foreach key [lsort [dict keys $groups]] {
    set region [expr {$key eq "banks" ? $top_regions - 1 : [string trimright $key x]}]
    set name ${gate_name}_$key
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block $gate_master clk_gate_$name]
      foreach pin {ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
    }
    $copy swapMaster $gate_master
    lassign [copy_place [dict get $groups $key] [lindex $region_x $region] $key] copy_x copy_y
    tree_place $copy [expr {$copy_x + [llength $heads] % 3 * round(1.5 * $dbu)}] $copy_y
    [$copy findITerm CLK] disconnect
    [$copy findITerm CLK] connect [lindex $region_nets $region]
    set net [odb::dbNet_create $block clk_gate_${name}_out]
    $net setSigType CLOCK
    if {$copy ne $gate} {
      [$copy findITerm GCLK] connect $net
    }
    foreach iterm [dict get $groups $key] {
      $iterm disconnect
      $iterm connect [expr {$copy eq $gate ? $gclk_net : $net}]
    }
    lappend heads [list $name $copy [expr {$copy eq $gate ? $gclk_net : $net}]]
  }
}

set free_groups [dict create]
foreach iterm $top_free {
  dict lappend free_groups [sink_key $iterm [region_of [sink_x $iterm]]] $iterm
}
set head_master [[ord::get_db] findMaster $tree_free_head]
foreach key [lsort [dict keys $free_groups]] {
  set region [string trimright $key x]
  lassign [tree_stage $head_master clk_top_free_$key \
    [expr {[lindex $region_x $region] - round(3.0 * $dbu)}] $region_y [lindex $region_nets $region]] head net
  foreach iterm [dict get $free_groups $key] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend heads [list free_$key $head $net]
}

foreach head $heads {
  planned_tree {*}$head tree_insts tree_nets
}
puts "trunk: top tap at [expr {$tap_x / double($dbu)}], regions at\
 [lmap x $region_x {format %.1f [expr {$x / double($dbu)}]}], [llength $heads] tree heads"

# Trees with few sinks come early. Each head whose earliest sink is more
# than top_balance_window ahead of the latest sink as first built gets
# buffers ahead of it, one at a time, on the placement estimate, as long as
# its latest sink stays within that, raised by top_balance_raise. Trees of
# registers on paths between the levels are held within
# top_crossing_window instead.
proc sink_span {net} {
  set span {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clk_tree_* [$inst getName]]} {
      set times [sink_span [output_net $inst]]
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set time [get_property $pin arrival_max_rise]
      set times [list $time $time]
    }
    if {![llength $span]} {
      set span $times
    } else {
      set span [list [expr {min([lindex $span 0], [lindex $times 0])}] \
                     [expr {max([lindex $span 1], [lindex $times 1])}]]
    }
  }
  return $span
}

# The placement estimate misjudges the trees by unequal amounts: on one
# layout it read the latest sink of each tree 7 to 58 ps later than the routed
# and extracted layout did, so the balance delayed trees that came out the
# latest. One global route of the planned trees gives each tree's
# correction, which every round of the balance adds to its estimate.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_iterations 50 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set routed_spans [dict create]
foreach head $heads {
  lassign $head name inst net
  dict set routed_spans $name [sink_span $net]
}
estimate_parasitics -placement
set corrections [dict create]
foreach head $heads {
  lassign $head name inst net
  lassign [sink_span $net] early late
  lassign [dict get $routed_spans $name] routed_early routed_late
  dict set corrections $name [list [expr {$routed_early - $early}] [expr {$routed_late - $late}]]
  puts [format "trunk: tree %-20s global route %+6.1f to %+6.1f ps against the estimate" $name \
    [expr {$routed_early - $early}] [expr {$routed_late - $late}]]
}

set_propagated_clock [all_clocks]
set delay_master [[ord::get_db] findMaster $top_balance_buffer]
set delays 0
set last_delay [dict create]
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set earliest {}
  set latest {}
  foreach head $heads {
    lassign $head name inst net
    lassign [sink_span $net] early late
    lassign [dict get $corrections $name] early_correction late_correction
    lappend earliest [expr {$early + $early_correction}]
    lappend latest [expr {$late + $late_correction}]
  }
  if {!$round} {
    set ceiling [expr {[tcl::mathfunc::max {*}$latest] + $top_balance_raise}]
  }

  # A buffer that took its tree past the latest tree as first built is
  # taken out again, and that head gets no more.
  set added 0
  foreach head $heads time $latest early $earliest {
    lassign $head name inst net
    if {[dict exists $last_delay $name] && [dict get $last_delay $name] ne "done" && $time > $ceiling} {
      lassign [dict get $last_delay $name] delay_inst iterm feed
      set delay_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $feed
      odb::dbInst_destroy $delay_inst
      odb::dbNet_destroy $delay_net
      dict set last_delay $name done
      incr delays -1
      continue
    }
    set window [expr {[string match *x $name] ? $top_crossing_window : $top_balance_window}]
    if {$early >= $ceiling - $window || [string match *banks $name] || [dict exists $last_delay $name] && \
        [dict get $last_delay $name] eq "done"} {
      continue
    }
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    set feed [$iterm getNet]
    lassign [$inst getLocation] x y
    lassign [new_stage $block $delay_master clk_top_delay_${name}_$round \
      [expr {$x - round(2.0 * $dbu)}] $y $feed] delay_inst delay_net
    $iterm disconnect
    $iterm connect $delay_net
    dict set last_delay $name [list $delay_inst $iterm $feed]
    incr added
  }
  puts [format "trunk: balance round %d, sinks %.1f to %.1f ps, %d delay buffers" $round \
    [tcl::mathfunc::min {*}$earliest] [tcl::mathfunc::max {*}$latest] $added]
  incr delays $added
  if {!$added} {
    break
  }
}

# Each tree's span as balanced, on the corrected estimate
estimate_parasitics -placement
foreach head $heads {
  lassign $head name inst net
  lassign [sink_span $net] early late
  lassign [dict get $corrections $name] early_correction late_correction
  set added [expr {[dict exists $last_delay $name] ? "delayed" : ""}]
  puts [format "trunk: tree %-20s sinks %6.1f to %6.1f ps, corrected %s" $name \
    [expr {$early + $early_correction}] [expr {$late + $late_correction}] $added]
}

# The trunk is placed by hand and kept as built
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|top_)} [$inst getName]] || $inst eq $mux} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Its nets too, from the port to the partition pins and the tap, or the
# tree builder buffers them again
set trunk_nets [list $port_net $root_net]
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|top_)} [$net getName]]} {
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

# The planned trees stay as built. Every net above the leaves takes a wide
# rule on the middle clock layers, and so do the leaves of the log banks,
# whose clock pins stand 84 um from the nearest row.
foreach inst $tree_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
create_ndr -name tree_wide -width $tree_rule_width -spacing $tree_rule_spacing
foreach net $tree_nets {
  set wide [expr {![regexp {_l\d+_out$} [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set wide 1
    }
  }
  if {$wide} {
    assign_ndr -ndr tree_wide -net [$net getName]
    set_net_routing -layers $tree_layers [get_nets [$net getName]]
  }
}
puts "trunk: [llength $tree_insts] tree cells and [llength $tree_nets] tree nets kept as built"

# ----------------------------------------------------------------------------
# Trees below the trunk
# ----------------------------------------------------------------------------

# The tree builder makes only the lane clocks, and leaves the kept nets.
set cts_extra_args {}
