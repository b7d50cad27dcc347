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

# ----------------------------------------------------------------------------
# Partition chains
# ----------------------------------------------------------------------------

# Length, inversions and clock port of each partition chain, from its report
set partition_chains [dict create]
if {[info exists partition_report]} {
  set file [open $partition_report]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain\s+(\d+)} $line -> chain]} {
      set current $chain
    } elseif {[regexp {^\s+(length|inversions|clock)\s+(\S+)} $line -> key value]} {
      dict set partition_chains $current $key $value
    }
  }
  close $file
}

# A partition pin scan_in[i] leads to its chain i, which leaves at
# scan_out[i]. Each scan_out net leads, through buffers or inverters that
# placement may have added, to another partition's scan_in pin or a port.
# Returns the partition chains passed, the last partition pin and the port.
proc through_partitions {block net} {
  set through {}
  set exit_pin ""
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
        lappend next [list pin $iterm]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend next [list cell $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend next [list port $bterm]
      }
    }
    if {[llength $next] != 1} {
      error "scan net [$net getName] leads to [llength $next] places"
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      pin {
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        set inst [$object getInst]
        lappend through "[$inst getName]:$index"
        set exit_pin [$inst findITerm "scan_out\[$index\]"]
        set net [$exit_pin getNet]
      }
      cell {
        set net [[$object findITerm Y] getNet]
      }
      port {
        return [list $through $exit_pin [$object getName]]
      }
    }
  }
}

# At the top each chain runs as in the RTL from its scan_in port through
# the partition chains to the last partition's scan_out pin. The top's
# segment is stitched behind that pin, so that only the top's scan ports
# differ from the RTL.
set chain_exits [dict create]
dict for {chain chain_root} $scan_chains {
  if {![dict exists $scan_ends $chain]} {
    continue
  }
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [through_partitions $block $port_net] through exit_pin port
  if {$exit_pin eq ""} {
    error "scan_in\[$chain\] reaches $port without passing a partition"
  }
  lassign [split [lindex $through 0] :] instance index
  if {"$instance/scan_in\[$index\]" ne [dict get $scan_ends $chain]} {
    error "scan_in\[$chain\] enters $instance/scan_in\[$index\], not [dict get $scan_ends $chain]"
  }
  dict set chain_exits $chain [list $exit_pin [$exit_pin getNet] [lindex $through end]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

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
    if {[dict exists $chain_exits $chain]} {
      # The serpentine's last stripe runs towards the partition pin, so in
      # reverse the segment starts beside it.
      set pin_box [[lindex [dict get $chain_exits $chain] 0] getBBox]
      set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      dict set chain_flops $chain [lreverse [serpentine $band $row_height $target_x]]
    } else {
      dict set chain_flops $chain [serpentine $band $row_height]
    }
  }
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# A new cell goes on the nearest row beside its neighbour, on the site grid;
# detailed placement settles overlaps.
proc place_beside {block inst neighbour} {
  set box [$neighbour getBBox]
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

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set lockups    [dict create]
set end_cells  [dict create]
set tie_nets   {}
set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $scan_out_buffer]

dict for {chain flops} $chain_flops {
  set first [lindex $flops 0]
  set last  [lindex $flops end]

  if {[dict exists $chain_exits $chain]} {
    # The partition's last bit is held by a lockup latch on the partition's
    # clock through the high phase, so the top's first flop can be clocked
    # up to half a period later without a hold race.
    lassign [dict get $chain_exits $chain] exit_pin exit_net step
    lassign [split $step :] instance index
    set partition [$exit_pin getInst]
    set clock_pin [$partition findITerm [dict get $partition_chains $index clock]]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "$instance has no clock net for its chain $index"
    }
    set name scan_lockup_$chain
    set lockup [odb::dbInst_create $block $lockup_master $name]
    place_beside $block $lockup $first
    $exit_pin disconnect
    set lockup_input [odb::dbNet_create $block ${name}_d]
    $exit_pin connect $lockup_input
    set previous [odb::dbNet_create $block ${name}_q]
    [$lockup findITerm D]   connect $lockup_input
    [$lockup findITerm CLK] connect [$clock_pin getNet]
    [$lockup findITerm Q]   connect $previous
    dict set lockups $chain $name
  } else {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }

  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  if {[dict exists $chain_exits $chain]} {
    # The net towards the port, freed from the partition pin, takes a
    # buffer from the last flop
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    place_beside $block $buffer $last
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $exit_net
    dict set end_cells $chain [$buffer getName]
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
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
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

# Each chain is walked again from its scan_in port through the SI pins and
# partition chains, so that the report gives what is connected, not what
# was meant. Returns the top's flops, the way in order (cells, partition
# chains and where the flops come), the top's inversions, the pin that
# starts the top's segment and the port at the end.
proc walk_chain {block start chain_cells} {
  set flops {}
  set route {}
  set inversions 0
  set segment_start [$start getName]
  set net $start
  while {1} {
    set next {}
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

    # Placement may have buffered a port or partition net on the way
    if {[llength $next] == 0} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [list cell $inst]
        }
      }
    }
    if {[llength $next] != 1} {
      error "scan chain from [$start getName] forks or stops at net [$net getName]: $next"
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      flop {
        if {[llength $flops] == 0} {
          lappend route flops
        }
        lappend flops $object
        incr inversions
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        lappend route [$object getName]
        set net [[$object findITerm Q] getNet]
      }
      cell {
        lappend route [$object getName]
        if {[string match INV* [[$object getMaster] getName]]} {
          incr inversions
        }
        set net [[$object findITerm Y] getNet]
      }
      block {
        set inst [$object getInst]
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> index
        lappend route "[$inst getName]:$index"
        set segment_start "[$inst getName]/scan_out\[$index\]"
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      port {
        return [list $flops $route $inversions $segment_start [$object getName]]
      }
    }
  }
}

proc pin_centre {block pin} {
  lassign [split $pin /] instance mterm
  if {$instance eq $pin} {
    set box [[$block findBTerm $pin] getBBox]
  } else {
    set box [[[$block findInst $instance] findITerm $mterm] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set microns [expr {double([$block getDbUnitsPerMicron])}]
set report [open $out/scan_chains.txt w]
puts $report "design $design"
set stitched 0
set summary {}
dict for {chain chain_root} $scan_chains {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  lassign [walk_chain $block $start [dict values $end_cells]] flops route inversions segment_start port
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

  # Wire from the segment's start to the first flop and from the last flop
  # to the port
  set pin_wire {}
  foreach pin [list $segment_start $port] inst [list [lindex $flops 0] [lindex $flops end]] {
    lassign [pin_centre $block $pin] pin_x pin_y
    lassign [centre $inst] x y
    lappend pin_wire [format %.1f [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / $microns}]]
  }

  set length [llength $flops]
  set total_length $length
  set total_inversions $inversions
  set cells {}
  set through {}
  foreach step $route {
    if {$step eq "flops"} {
      continue
    }
    if {[string first : $step] < 0} {
      lappend cells $step
      continue
    }
    lappend through $step
    set index [lindex [split $step :] 1]
    if {![dict exists $partition_chains $index length]} {
      error "no length for partition chain $index: partition report missing or short"
    }
    incr total_length     [dict get $partition_chains $index length]
    incr total_inversions [dict get $partition_chains $index inversions]
  }

  puts $report "chain $chain"
  puts $report "  scan_in          scan_in\[$chain\]"
  puts $report "  scan_out         $port"
  puts $report "  clock            $chain_root"
  puts $report "  length           $length"
  puts $report "  inversions       $inversions"
  puts $report "  cells            $cells"
  puts $report "  segment_start    $segment_start"
  puts $report "  through          $through"
  puts $report "  total_length     $total_length"
  puts $report "  total_inversions $total_inversions"
  puts $report "  flop_wire_um     [format %.1f [expr {$wire / $microns}]]"
  puts $report "  pin_wire_um      $pin_wire"
  foreach inst $flops {
    puts $report "  flop [$inst getName]"
  }

  set path [concat [list "scan_in\[$chain\]"] [lmap step $route {
    expr {$step eq "flops" ? "$length flops" : $step}
  }] [list $port]]
  lappend summary [format "  %5s  %-10s %6d %6d %10.1f %7.1f %7.1f  %s" $chain $chain_root $length $total_length \
    [expr {$wire / $microns}] {*}$pin_wire [join $path " > "]]
}
close $report

if {$stitched != [llength $scan_flops]} {
  error "[expr {[llength $scan_flops] - $stitched}] of [llength $scan_flops] scan flops are in no chain"
}

puts "scan stitch: [llength $scan_flops] scan flops in [dict size $scan_chains] chains,\
 [dict size $lockups] lockup latches -> $out/scan_chains.txt"
puts "  chain  clock      length  total   wire (um)  in (um) out (um)  path"
foreach line $summary {
  puts $line
}
