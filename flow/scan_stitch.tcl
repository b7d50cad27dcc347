# ============================================================================
# scan_stitch.tcl : scan chains stitched by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets of a buffer tree, its root first, each with its polarity. Timing
# driven placement may already have split scan_en with inverter pairs.
proc buffer_tree {net {inverted 0}} {
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[buffer_tree [$output getNet] $polarity]
      }
    }
  }
  return $nets
}

# Input ports behind a clock net. A clock gate is followed through its
# clock pin alone, every other cell through all of its inputs, so that the
# clock muxes lead to both of their clocks.
proc clock_ports {net} {
  global clock_ports_of
  set key [$net getName]
  if {[info exists clock_ports_of($key)]} {
    return $clock_ports_of($key)
  }
  set clock_ports_of($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [$inst getITerms]
    }
    foreach iterm $inputs {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$iterm getNet]]
      }
    }
  }
  set clock_ports_of($key) [lsort -unique $ports]
  return $clock_ports_of($key)
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_enable_nets [buffer_tree [[$block findBTerm scan_en] getNet]]
set scan_enable_ids  [dict create]
foreach entry $scan_enable_nets {
  lassign $entry net inverted
  if {!$inverted} {
    dict set scan_enable_ids [$net getId] 1
  }
}

set scan_flops {}
set other_scan_masters 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable ne "NULL" && [dict exists $scan_enable_ids [$enable getId]]} {
    lappend scan_flops $inst
  } else {
    incr other_scan_masters
  }
}
if {$other_scan_masters > 0} {
  puts "scan stitch: $other_scan_masters SDF cells with SE off the scan_en tree are left alone"
}

# Synchronizer stages must have stayed plain flops
source flow/synchronizers.tcl
set synchronizer_stages [synchronizer_stages $block $first_stage_register]
foreach inst $scan_flops {
  if {[dict exists $synchronizer_stages [$inst getName]]} {
    error "scan flop [$inst getName] is a synchronizer stage"
  }
}

# ----------------------------------------------------------------------------
# Flops by clock tree
# ----------------------------------------------------------------------------

set tree_roots [lsort -unique [dict values $scan_chains]]
foreach root $tree_roots {
  dict set tree_flops $root {}
}

set unplaced {}
foreach inst $scan_flops {
  set roots {}
  foreach port [clock_ports [[$inst findITerm CLK] getNet]] {
    if {$port in $tree_roots} {
      lappend roots $port
    }
  }
  if {[llength $roots] != 1} {
    lappend unplaced "[$inst getName] (roots: $roots)"
    continue
  }
  dict lappend tree_flops [lindex $roots 0] $inst
}
if {[llength $unplaced] > 0} {
  puts "scan flops on no single chain tree:"
  foreach entry [lrange $unplaced 0 19] {
    puts "  $entry"
  }
  error "[llength $unplaced] scan flops are left out of every chain"
}

# ----------------------------------------------------------------------------
# Bands and serpentine order
# ----------------------------------------------------------------------------

# Flops of one tree are split into equal bands along the band axis, in chain
# order, west to east or south to north.
proc split_bands {flops count axis} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [centre $inst] $index] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set bands {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last  [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $sorted $first $last] {
      lappend members [lindex $entry 1]
    }
    lappend bands $members
  }
  return $bands
}

# Stripes run east and west, south to north. Their height, sqrt(3 A / n),
# balances the wire along a stripe against the wire across it for evenly
# spread flops. With a target x, the last stripe runs towards it.
proc serpentine {flops row_height {target_x ""}} {
  set points {}
  foreach inst $flops {
    lappend points [list {*}[centre $inst] $inst]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width  [expr {max([lindex $xs end] - [lindex $xs 0], $row_height)}]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], $row_height)}]
  set stripe [expr {max($row_height, int(sqrt(3.0 * $width * $height / [llength $points])))}]
  set bottom [lindex $ys 0]

  set last_row [expr {([lindex $ys end] - $bottom) / $stripe}]
  set flip 0
  if {$target_x ne "" && $target_x < ([lindex $xs 0] + [lindex $xs end]) / 2} {
    set flip 1
  }
  set flip [expr {($last_row + $flip) % 2}]

  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set row [expr {($y - $bottom) / $stripe}]
    set along [expr {($row + $flip) % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set chain_flops [dict create]
foreach root $tree_roots {
  set chains {}
  dict for {chain chain_root} $scan_chains {
    if {$chain_root eq $root} {
      lappend chains $chain
    }
  }
  set bands [split_bands [dict get $tree_flops $root] [llength $chains] $scan_band_axis]
  foreach chain $chains band $bands {
    if {[llength $band] == 0} {
      error "scan chain $chain on $root is empty"
    }
    set target_x ""
    if {[dict exists $scan_ends $chain]} {
      lassign [split [dict get $scan_ends $chain] /] instance pin
      set pin_box [[[$block findInst $instance] findITerm $pin] getBBox]
      set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    dict set chain_flops $chain [serpentine $band $row_height $target_x]
  }
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# A new cell goes on the nearest row beside its driver, on the site grid;
# detailed placement settles overlaps.
proc place_beside {block inst driver} {
  set box [$driver getBBox]
  set best ""
  foreach row [$block getRows] {
    set distance [expr {abs([lindex [$row getOrigin] 1] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  lassign [$best getOrigin] row_x row_y
  set site  [[$best getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set row_end [expr {$row_x + [$best getSiteCount] * $site - $width}]
  set x [expr {$row_x + (([$box xMax] - $row_x + $site - 1) / $site) * $site}]
  if {$x > $row_end} {
    set x [expr {$row_x + (([$box xMin] - $width - $row_x) / $site) * $site}]
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
}

# Buffers and inverters that fed a moved pin and now drive nothing
proc prune_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  puts "scan stitch: [$inst getName] left without loads is removed"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  prune_dangling $input
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockups    [dict create]
set end_cells  [dict create]
set tie_nets   {}
set lockup_master [$db findMaster $lockup_cell]

dict for {chain flops} $chain_flops {
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous $source
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set last [lindex $flops end]

  if {[dict exists $scan_ends $chain]} {
    # Segment into a partition, closed by a lockup latch that holds the last
    # flop's bit through the high phase of its clock
    lassign [split [dict get $scan_ends $chain] /] instance pin
    set target [[$block findInst $instance] findITerm $pin]
    set old_net [$target getNet]
    $target disconnect
    prune_dangling $old_net
    set name scan_lockup_$chain
    set lockup [odb::dbInst_create $block $lockup_master $name]
    place_beside $block $lockup $last
    set lockup_net [odb::dbNet_create $block ${name}_q]
    [$lockup findITerm D]   connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm Q]   connect $lockup_net
    $target connect $lockup_net
    dict set lockups $chain $name
    continue
  }

  # The RTL drives scan_out low through a buffer from a tie cell, or from
  # the tie alone. The buffer is kept and fed from the chain instead.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $port_net]
  if {$driver eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {[string match TIE* $driver_master]} {
    if {[llength [$port_net getITerms]] > 1} {
      error "the tie on scan_out\[$chain\] drives other pins too"
    }
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
    place_beside $block $buffer $last
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set driver_inst $buffer
  } elseif {[string match BUF* $driver_master]} {
    set input [$driver_inst findITerm A]
    set tie_driver [net_driver [$input getNet]]
    if {$tie_driver eq "" || ![string match TIE* [[[$tie_driver getInst] getMaster] getName]]} {
      error "the buffer on scan_out\[$chain\] is not fed from a tie cell"
    }
    lappend tie_nets [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    error "scan_out\[$chain\] is driven by $driver_master, not a tie or a buffer"
  }
  dict set end_cells $chain [$driver_inst getName]
}

# Supplies of the new cells
global_connect

# Ties left without loads
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[net_driver $net] getInst]
    puts "scan stitch: tie [$tie getName] left without loads is removed"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chain walk
# ----------------------------------------------------------------------------

# Each chain is walked again from its scan_in port through the SI pins, so
# that the report gives what is connected, not what was meant.
proc walk_chain {block start chain_cells} {
  set flops {}
  set cells {}
  set inversions 0
  set net $start
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend next [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend next [list lockup $inst]
      } elseif {[$inst getName] in $chain_cells} {
        lappend next [list cell $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend next [list block $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend next [list port $bterm]
      }
    }
    if {[llength $next] != 1} {
      error "scan chain from [$start getName] forks or stops at net [$net getName]: $next"
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      flop {
        lappend flops $object
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        lappend cells [$object getName]
        set net [[$object findITerm Q] getNet]
      }
      cell {
        lappend cells [$object getName]
        if {[string match INV* [[$object getMaster] getName]]} {
          incr inversions
        }
        set net [[$object findITerm Y] getNet]
      }
      block {
        return [list $flops $cells $inversions "[[$object getInst] getName]/[[$object getMTerm] getName]"]
      }
      port {
        return [list $flops $cells $inversions [$object getName]]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Partition chains behind the top's segments
# ----------------------------------------------------------------------------

# A partition pin scan_in[i] leads to its chain i, which leaves at
# scan_out[i]. That net leads, through buffers or inverters that placement
# may have added, to another partition pin or a port.
proc partition_path {block pin} {
  set path {}
  set inversions 0
  while {1} {
    lassign [split $pin /] instance mterm
    if {$instance eq $pin} {
      return [list $path $pin $inversions]
    }
    regexp {\[(\d+)\]} $mterm -> index
    lappend path "$instance:$index"
    set net [[[$block findInst $instance] findITerm "scan_out\[$index\]"] getNet]
    set pin ""
    while {$pin eq ""} {
      set next {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend next [list pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend next [list cell $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend next [list pin [$bterm getName]]
      }
      if {[llength $next] != 1} {
        error "net [$net getName] behind $instance/scan_out\[$index\] leads to [llength $next] places"
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "cell"} {
        if {[string match INV* [[$object getMaster] getName]]} {
          incr inversions
        }
        set net [[$object findITerm Y] getNet]
      } else {
        set pin $object
      }
    }
  }
}

# Lengths and inversions of the partition's own chains, from its report
set partition_chains [dict create]
if {[info exists partition_report]} {
  set file [open $partition_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain\s+(\d+)} $line -> chain]} {
      set current $chain
    } elseif {[regexp {^\s+(length|inversions)\s+(\d+)} $line -> key value]} {
      dict set partition_chains $current $key $value
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $out/scan_chains.txt w]
puts $report "design $design"
set stitched 0
set summary {}
dict for {chain chain_root} $scan_chains {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [walk_chain $block $start [dict values $end_cells]] flops cells inversions end
  if {[llength $flops] != [llength [dict get $chain_flops $chain]]} {
    error "scan chain $chain walks [llength $flops] flops, [llength [dict get $chain_flops $chain]] stitched"
  }
  incr stitched [llength $flops]

  set wire 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $inst
  }
  set wire_um [expr {$wire / double([$block getDbUnitsPerMicron])}]

  # Wire from the scan_in pin to the first flop and from the last flop to
  # the segment's end
  set pin_wire {}
  foreach pin [list "scan_in\[$chain\]" $end] inst [list [lindex $flops 0] [lindex $flops end]] {
    lassign [split $pin /] instance mterm
    if {$instance eq $pin} {
      set box [[$block findBTerm $pin] getBBox]
    } else {
      set box [[[$block findInst $instance] findITerm $mterm] getBBox]
    }
    lassign [centre $inst] x y
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend pin_wire [format %.1f [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }

  set length [llength $flops]
  set total_length $length
  set total_inversions $inversions
  set through {}
  set port $end
  if {[string first / $end] >= 0} {
    lassign [partition_path $block $end] through port path_inversions
    incr total_inversions $path_inversions
    foreach step $through {
      lassign [split $step :] instance index
      if {![dict exists $partition_chains $index]} {
        error "no length for partition chain $index: partition report missing or short"
      }
      incr total_length     [dict get $partition_chains $index length]
      incr total_inversions [dict get $partition_chains $index inversions]
    }
  }

  puts $report "chain $chain"
  puts $report "  scan_in          scan_in\[$chain\]"
  puts $report "  scan_out         $port"
  puts $report "  clock            $chain_root"
  puts $report "  length           $length"
  puts $report "  inversions       $inversions"
  puts $report "  cells            $cells"
  puts $report "  segment_end      $end"
  puts $report "  through          $through"
  puts $report "  total_length     $total_length"
  puts $report "  total_inversions $total_inversions"
  puts $report "  flop_wire_um     [format %.1f $wire_um]"
  puts $report "  pin_wire_um      $pin_wire"
  foreach inst $flops {
    puts $report "  flop [$inst getName]"
  }
  lappend summary [format "  %5s  %-10s %6d %6d %10.1f %7.1f %7.1f  %s" $chain $chain_root $length $total_length $wire_um \
    {*}$pin_wire \
    [join [concat $cells $through [list $port]] " > "]]
}
close $report

if {$stitched != [llength $scan_flops]} {
  error "[expr {[llength $scan_flops] - $stitched}] of [llength $scan_flops] scan flops are in no chain"
}

puts "scan stitch: [llength $scan_flops] scan flops in [dict size $scan_chains] chains,\
 [dict size $lockups] lockup latches -> $out/scan_chains.txt"
puts "  chain  clock      length  total   wire (um)  in (um) out (um)  after the last flop"
foreach line $summary {
  puts $line
}
