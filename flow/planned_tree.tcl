# ============================================================================
# planned_tree.tcl : clock trees of equal levels built by placement
# ============================================================================

proc tree_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "tree: no cell $name"
  }
  return $master
}

proc tree_place {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

proc tree_stage {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  tree_place $inst $x $y
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return [list $inst $net]
}

# Counts that differ by one at most and add up to total
proc tree_shares {total parts} {
  set shares {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend shares [expr {($part + 1) * $total / $parts - $part * $total / $parts}]
  }
  return $shares
}

# Splits sinks {x y iterm load} into groups whose loads are in proportion to
# weights, halving across the longer spread each time.
proc tree_split {items weights} {
  if {[llength $weights] == 1} {
    return [list $items]
  }
  set half  [expr {[llength $weights] / 2}]
  set lower [lrange $weights 0 [expr {$half - 1}]]
  set upper [lrange $weights $half end]
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set total [tcl::mathop::+ {*}[lmap item $sorted {lindex $item 3}]]
  set aim [expr {$total * double([tcl::mathop::+ {*}$lower]) / [tcl::mathop::+ {*}$weights]}]
  set cut 0
  set sum 0.0
  foreach item $sorted {
    set next [expr {$sum + [lindex $item 3]}]
    if {$cut > 0 && abs($next - $aim) > abs($sum - $aim)} {
      break
    }
    set sum $next
    incr cut
  }
  concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
         [tree_split [lrange $sorted $cut end] $upper]
}

proc tree_centre {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
       [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# A leaf group whose sinks span more than tree_leaf_reach (half perimeter
# of their box, in um) is halved across its longer spread until each part
# fits, so that no leaf wire runs far enough to slow its clock edges. With
# the variable unset a group is kept as it is.
proc tree_reach_groups {group} {
  global tree_leaf_reach
  if {![info exists tree_leaf_reach] || [llength $group] < 2} {
    return [list $group]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$reach <= $tree_leaf_reach} {
    return [list $group]
  }
  set groups {}
  foreach part [tree_split $group {1 1}] {
    lappend groups {*}[tree_reach_groups $part]
  }
  return $groups
}

proc tree_sinks {net macro_load} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set load [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_load : 1}]
    lappend sinks [list $x $y $iterm $load]
  }
  return $sinks
}

# Splits the sinks of head_net into equal leaves, the leaves into equal mid
# groups and those into equal top groups. Leaf and mid buffers stand at
# their sinks' centre, and a leaf group wider than tree_leaf_reach is
# halved (tree_reach_groups); a top buffer stands on the way from the head to its
# group's centre, at tree_top_reach of the distance. A head that can drive
# all the mid buffers does so without a top level, and one that drives only
# macros drives their leaves directly. The new cells and nets are added to the lists named by insts_var
# and nets_var.
proc planned_tree {name head head_net insts_var nets_var} {
  global tree_macro_load tree_leaf_size tree_leaf_fanout tree_mid_fanout tree_top_reach
  global tree_top_buffer tree_mid_buffer tree_leaf_buffer tree_head_fanout
  upvar $insts_var tree_insts
  upvar $nets_var tree_nets
  set sinks [tree_sinks $head_net $tree_macro_load]
  set count [llength $sinks]
  set load [tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]]
  set leaves [expr {max(1, round($load / double($tree_leaf_size)))}]
  set mids   [expr {max(1, round($leaves / double($tree_leaf_fanout)))}]
  set tops   [expr {max(1, round($mids / double($tree_mid_fanout)))}]
  set skip_top [expr {$mids <= $tree_head_fanout}]
  set blocks 0
  foreach sink $sinks {
    incr blocks [[[[lindex $sink 2] getInst] getMaster] isBlock]
  }
  set skip_mid [expr {$leaves <= $tree_head_fanout && $blocks == $count}]
  if {$skip_top} {
    set tops 1
  }
  if {$skip_mid} {
    set mids 1
  }
  set leaf_shares [tree_shares $leaves $mids]
  set mid_shares  [tree_shares $mids $tops]
  lassign [$head getLocation] head_x head_y
  lappend tree_insts $head
  lappend tree_nets $head_net

  # Leaf counts under each top group
  set top_weights {}
  set first 0
  foreach share $mid_shares {
    lappend top_weights [tcl::mathop::+ {*}[lrange $leaf_shares $first [expr {$first + $share - 1}]]]
    incr first $share
  }

  set top_index 0
  set mid_index 0
  set leaf_index 0
  foreach top_group [tree_split $sinks $top_weights] top_share $mid_shares {
    lassign [tree_centre $top_group] centre_x centre_y
    set top_x [expr {$head_x + $tree_top_reach * ($centre_x - $head_x)}]
    set top_y [expr {$head_y + $tree_top_reach * ($centre_y - $head_y)}]
    if {$skip_top} {
      set top_net $head_net
    } else {
      lassign [tree_stage [tree_master $tree_top_buffer] clk_tree_${name}_t$top_index $top_x $top_y $head_net] \
        top_inst top_net
      lappend tree_insts $top_inst
      lappend tree_nets $top_net
      incr top_index
    }

    set mid_weights [lrange $leaf_shares $mid_index [expr {$mid_index + $top_share - 1}]]
    foreach mid_group [tree_split $top_group $mid_weights] mid_share $mid_weights {
      lassign [tree_centre $mid_group] mid_x mid_y
      if {$skip_mid} {
        set mid_net $top_net
      } else {
        lassign [tree_stage [tree_master $tree_mid_buffer] clk_tree_${name}_m$mid_index $mid_x $mid_y $top_net] \
          mid_inst mid_net
        lappend tree_insts $mid_inst
        lappend tree_nets $mid_net
        incr mid_index
      }

      set ones [lrepeat $mid_share 1]
      set leaf_groups {}
      foreach group [tree_split $mid_group $ones] {
        lappend leaf_groups {*}[tree_reach_groups $group]
      }
      foreach leaf_group $leaf_groups {
        lassign [tree_centre $leaf_group] leaf_x leaf_y
        lassign [tree_stage [tree_master $tree_leaf_buffer] clk_tree_${name}_l$leaf_index $leaf_x $leaf_y $mid_net] \
          leaf_inst leaf_net
        foreach sink $leaf_group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        lappend tree_insts $leaf_inst
        lappend tree_nets $leaf_net
        incr leaf_index
      }
    }
  }
  puts [format "tree: %-10s %5d sinks, %d top, %d mid and %d leaf buffers, %.1f register loads a leaf" \
    $name $count [expr {$skip_top ? 0 : $tops}] [expr {$skip_mid ? 0 : $mids}] $leaf_index \
    [expr {$load / double($leaf_index)}]]
}
