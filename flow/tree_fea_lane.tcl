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
# Balance
# ----------------------------------------------------------------------------

# Branches and groups near the pin come early, and so do the port
# registers, which sit at the south edge. Delay buffers ahead of the early
# gates, heads, mid and leaf buffers bring them up to the latest group as
# first built, which leaves the late end as it was and puts the port
# registers at the partition's mean arrival.
proc tree_late {net} {
  set late ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clk_tree_* [$inst getName]]} {
      set time [tree_late [[$inst findITerm Y] getNet]]
    } else {
      set time [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
    if {$time ne "" && ($late eq "" || $time > $late)} {
      set late $time
    }
  }
  return $late
}

proc tree_pins {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [list [$inst findITerm CLK] [$inst findITerm GCLK]]
  }
  return [list [$inst findITerm A] [$inst findITerm Y]]
}

# Delay buffers go ahead of each tree cell (a gate, a head or a buffer, with
# the name given to its stages) whose latest register would still come at
# or before the ceiling with one more buffer of tree_balance_step, one a
# round. A buffer that takes its group past the ceiling is taken out again.
proc tree_balance {level cells ceiling insts_var nets_var} {
  global tree_balance_buffer tree_balance_step
  upvar $insts_var tree_insts
  upvar $nets_var tree_nets
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set delay_master [tree_master $tree_balance_buffer]
  set count 0
  set done [dict create]
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set lates [dict create]
    foreach {name inst} $cells {
      dict set lates $name [tree_late [[lindex [tree_pins $inst] 1] getNet]]
    }
    set added 0
    foreach {name inst} $cells {
      set late [dict get $lates $name]
      if {[dict exists $done $name]} {
        continue
      }
      set input [lindex [tree_pins $inst] 0]
      set delay_inst [[$input getNet] getFirstDriverInst]
      if {$late > $ceiling && $delay_inst ne "NULL" && [string match clk_tree_delay_* [$delay_inst getName]]} {
        set feed [[$delay_inst findITerm A] getNet]
        set delay_net [$input getNet]
        $input disconnect
        $input connect $feed
        set tree_insts [lsearch -all -inline -not -exact $tree_insts $delay_inst]
        set tree_nets  [lsearch -all -inline -not -exact $tree_nets $delay_net]
        odb::dbInst_destroy $delay_inst
        odb::dbNet_destroy $delay_net
        dict set done $name 1
        incr count -1
        continue
      }
      if {$late + $tree_balance_step > $ceiling} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign [tree_stage $delay_master clk_tree_delay_${name}_$round \
        [expr {$x - round(1.0 * $dbu)}] $y [$input getNet]] delay_inst delay_net
      $input disconnect
      $input connect $delay_net
      lappend tree_insts $delay_inst
      lappend tree_nets $delay_net
      incr added
    }
    incr count $added
    set values [dict values $lates]
    puts [format "tree: %s balance round %d, late at %.1f to %.1f ps against %.1f, %d delay buffers added" \
      $level $round [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $ceiling $added]
    if {!$added} {
      break
    }
  }
  puts "tree: $count delay buffers ahead of [expr {[llength $cells] / 2}] $level cells"
}

proc tree_cells {insts pattern} {
  set cells {}
  foreach inst $insts {
    if {[regexp $pattern [$inst getName]]} {
      lappend cells [$inst getName] $inst
    }
  }
  return $cells
}

proc tree_ceiling {mids} {
  estimate_parasitics -placement
  tcl::mathfunc::max {*}[lmap {name inst} $mids {tree_late [[$inst findITerm Y] getNet]}]
}

# Balanced as the top drives the pin, from the trunk's pair node. The
# constraints' driving cell is much weaker and slows the gates' large clock
# inputs more than a delay buffer's. cts.tcl reads the constraints again
# after the tree.
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $tree_pin_driver -pin Y [get_ports core_clk]

# The ceiling is the latest mid group as first built, and its branch is left
# as it is. The other branches are brought up first, at their gate or head,
# then the mid groups, then the leaves left behind within their groups. A
# delay buffer ahead of a gate takes the gate's clock input off the port
# net, which speeds up the latest branch too, so the ceiling is taken again
# after the branches.
set tree_mids   [tree_cells $tree_insts {^clk_tree_\w+_m\d+$}]
set tree_leaves [tree_cells $tree_insts {^clk_tree_\w+_l\d+$}]
set ceiling [tree_ceiling $tree_mids]
set tree_heads {}
foreach branch $tree_branches {
  lassign $branch name head net
  if {[tree_late $net] < $ceiling} {
    lappend tree_heads $name $head
  }
}
tree_balance branch $tree_heads $ceiling tree_insts tree_nets

set ceiling [tree_ceiling $tree_mids]
tree_balance mid  $tree_mids   $ceiling tree_insts tree_nets
tree_balance leaf $tree_leaves $ceiling tree_insts tree_nets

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
