# ============================================================================
# balance_milarite_fea.tcl : crossing leaves into their window, routed
# ============================================================================

# The placement estimate misjudges single trees by tens of ps, so the
# registers on paths between the levels are brought into their window here,
# on extracted wires. Each leaf of a crossing tree whose earliest register
# comes before the window takes the first step of balance_steps (a slower
# leaf cell, then a delay cell ahead of it) that reaches the window without
# taking its latest register past the top end. Each round routes the
# changes and extracts again.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set route_args   [list -bottom_routing_layer $signal_bottom -top_routing_layer $signal_top]

proc leaf_span {leaf} {
  set low ""
  set high ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set time [get_property $pin arrival_max_rise]
    set low  [expr {$low eq "" ? $time : min($low, $time)}]
    set high [expr {$high eq "" ? $time : max($high, $time)}]
  }
  list $low $high
}

# Worst clock-pin slew of the registers (macros aside), over the corners loaded here (SS
# and FF, so the slow corner's). Sign-off's limit is 60 ps at TT, which
# this stage does not load; on run U11 every register's TT slew lay below
# its SS slew, so the figure bounds it. Pins over balance_slew_aim are named.
proc clock_pin_slew {label} {
  global balance_slew_aim
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $balance_slew_aim} {
      lappend over [get_full_name $pin]
    }
  }
  puts [format "balance: %s, clock-pin slew at most %.1f ps (SS, FF) at %s, %d of %d pins over %.1f" \
    $label $worst $worst_pin [llength $over] $count $balance_slew_aim]
  foreach pin [lrange $over 0 9] {
    puts "balance:   over the aim: $pin"
  }
}

# Crossing leaves, named after their tree's head
set leaves {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_tree_.+x_l\d+$} [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "balance: no leaf of a crossing tree found"
}

set_propagated_clock [all_clocks]
extract_parasitics -for_timing {*}$extract_args
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
follow_edits

proc step_shift {step} {
  global balance_steps
  return [lindex $balance_steps $step 2]
}

# Leaf cell and delay cell of a step; the delay cell is named after the leaf
proc apply_step {leaf step} {
  global balance_steps block dbu
  lassign [lindex $balance_steps $step] leaf_master delay_master

  # The tree is kept as built, so its marks are lifted for the edit
  set input [$leaf findITerm A]
  set held [list $leaf [$input getNet]]
  foreach object $held {
    $object setDoNotTouch 0
  }
  $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
  set name clk_balance_[$leaf getName]
  set cell [$block findInst $name]
  if {$cell ne "NULL"} {
    $cell setDoNotTouch 0
    [[$cell findITerm A] getNet] setDoNotTouch 0
  }
  if {$cell ne "NULL" && $delay_master eq ""} {
    set feed [[$cell findITerm A] getNet]
    set net [$input getNet]
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  } elseif {$cell eq "NULL" && $delay_master ne ""} {
    set feed [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
    lassign [$leaf getLocation] x y
    $cell setLocation [expr {$x - round(1.0 * $dbu)}] $y
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $input disconnect
    $input connect $net
  } elseif {$cell ne "NULL"} {
    $cell swapMaster [[ord::get_db] findMaster $delay_master]
  }
  set kept [list $leaf [$input getNet]]
  set cell [$block findInst $name]
  if {$cell ne "NULL"} {
    lappend kept $cell [[$cell findITerm A] getNet]
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

clock_pin_slew "routed"
set steps  [llength $balance_steps]
set chosen [dict create]
for {set round 0} {$round < $balance_rounds} {incr round} {
  set changed 0
  set below 0
  set above 0
  foreach leaf $leaves {
    set name [$leaf getName]
    lassign [leaf_span $leaf] early late
    set step [expr {[dict exists $chosen $name] ? [dict get $chosen $name] : 0}]
    incr below [expr {$early < $balance_window_low}]
    incr above [expr {$late > $balance_window_high}]
    if {$early >= $balance_window_low && $late <= $balance_window_high} {
      continue
    }

    # The first step that brings the earliest register into the window,
    # or the last one that keeps the latest inside it
    set best $step
    for {set next 0} {$next < $steps} {incr next} {
      set shift [expr {[step_shift $next] - [step_shift $step]}]
      if {$late + $shift > $balance_window_high} {
        if {$next == 0} {
          set best 0
        }
        break
      }
      set best $next
      if {$early + $shift >= $balance_window_low} {
        break
      }
    }
    if {$best == $step} {
      continue
    }
    apply_step $leaf $best
    dict set chosen $name $best
    incr changed
  }
  puts "balance: round $round, $below leaves early and $above late, $changed changed"
  if {!$changed} {
    break
  }
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  puts "balance: routed, $result"
  clock_pin_slew "round $round"
}
# The top keeps no port nets, so a repair at the clock-tree stage can take
# an input port's buffer out and leave the port on logic (cmd_data[32] in
# run U6, sign-off port_buffers). Each such port gets a buffer again.
set clock_ports [lmap port [get_ports -quiet [lmap clock [all_clocks] {get_property $clock sources}]] {get_name $port}]
set port_buffer_cell BUFx2_ASAP7_75t_R
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}
if {$port_buffers} {
  set result [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
  puts "balance: $port_buffers input ports buffered again, $result"
}
clock_pin_slew "balanced"
global_route -end_incremental

# The delay cells stay as placed
foreach inst [$block getInsts] {
  if {[string match clk_balance_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# Spans as left
set lows {}
set highs {}
foreach leaf $leaves {
  lassign [leaf_span $leaf] early late
  lappend lows $early
  lappend highs $late
}
puts [format "balance: %d crossing leaves, registers at %.1f to %.1f ps, window %.1f to %.1f ps" \
  [llength $leaves] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
  $balance_window_low $balance_window_high]
