# ============================================================================
# tree_fea_lane.tcl : planned core clock tree of the partition
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/planned_tree.tcl

# ----------------------------------------------------------------------------
# Branches of the core clock
# ----------------------------------------------------------------------------

# The core lane gate and the interleaver's word gate sit at the pin; every
# other sink of the port net is a free register.
set tree_port_net [[$block findBTerm core_clk] getNet]
set tree_gates {}
set tree_free  {}
foreach sink [tree_sinks $tree_port_net $tree_macro_load] {
  set inst [[lindex $sink 2] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_gates $inst
  } else {
    lappend tree_free $sink
  }
}
if {[llength $tree_gates] != 2} {
  error "tree: expected two clock gates on core_clk, found [llength $tree_gates]"
}

# Gates get the strong cell, so that they drive the first level directly
foreach gate $tree_gates {
  $gate swapMaster [tree_master $tree_gate_cell]
}

# The free registers hang off a head cell beside the gates, which stands in
# for a gate's delay.
set gate_box [[lindex $tree_gates 0] getBBox]
set head_x [expr {[$gate_box xMax] + round(2.0 * $dbu)}]
set head_y [$gate_box yMin]
lassign [tree_stage [tree_master $tree_free_head] clk_tree_free_head $head_x $head_y $tree_port_net] \
  free_head free_net
foreach sink $tree_free {
  set iterm [lindex $sink 2]
  $iterm disconnect
  $iterm connect $free_net
}

set tree_branches {}
foreach gate $tree_gates {
  set name [expr {[string match u_core_gate* [$gate getName]] ? "core" : "word"}]
  lappend tree_branches [list $name $gate [[$gate findITerm GCLK] getNet]]
}
lappend tree_branches [list free $free_head $free_net]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set tree_insts {}
set tree_nets  [list $tree_port_net]
foreach branch $tree_branches {
  planned_tree {*}$branch tree_insts tree_nets
}

# ----------------------------------------------------------------------------
# Kept as built
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $tree_insts {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $tree_nets {
  set_dont_touch [get_nets [$net getName]]
}

# The upper levels take the wide rule on the upper clock layers
create_ndr -name tree_wide -width $tree_rule_width -spacing $tree_rule_spacing
foreach net $tree_nets {
  if {[regexp {_(t|m)\d+_out$} [$net getName]]} {
    assign_ndr -ndr tree_wide -net [$net getName]
    set_net_routing -layers $tree_layers [get_nets [$net getName]]
  }
}
puts "tree: [llength $tree_insts] cells and [llength $tree_nets] nets kept as built"

# ----------------------------------------------------------------------------
# Other clocks
# ----------------------------------------------------------------------------

# The tree builder leaves the kept nets alone and builds the lane clock as
# one tree. With the lane nets listed under -clk_nets it built the gated and
# the free branch apart, and the gated registers came 200 ps after the free.
set cts_extra_args {}
