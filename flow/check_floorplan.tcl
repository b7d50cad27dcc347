# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan targets of a saved stage
# ============================================================================

source flow/$::env(DESIGN).tcl
source flow/checks_$::env(DESIGN).tcl
source flow/synchronizers.tcl

read_db -hier $::env(DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage $::env(STAGE)

# A test case edits the database before the checks
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  source $::env(CASE)
}

set passed 0
set failed 0
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name ($detail)"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc examples {names} {
  return [expr {[llength $names] ? ": [join [lrange $names 0 2] {, }]" : ""}]
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set same 1
foreach value $outline planned $die_area {
  if {abs($value - $planned) > 0.001} {
    set same 0
  }
}
check outline $same "die $outline, settings $die_area"

set ratio [expr {double([$die dx]) / [$die dy]}]
check aspect_ratio [expr {abs($ratio - $check_aspect_ratio) <= $check_aspect_tolerance}] \
  [format "W:H %.3f, target %.3f" $ratio $check_aspect_ratio]

set area 0.0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  if {$stage eq "floorplan" && [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan" && [info exists target_utilization]} {
  check starting_utilization \
    [expr {abs($utilization - $target_utilization) <= $check_utilization_tolerance}] \
    [format "%.1f%%, target %.1f%%" $utilization $target_utilization]
}
if {$stage eq "place"} {
  check placed_utilization [expr {$utilization <= $check_max_utilization}] \
    [format "%.1f%%, most %.1f%%" $utilization $check_max_utilization]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set limits [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
check routing_layers [expr {[lindex [split $signal_layers -] end] eq $limit_layer
                            && [lindex [split $clock_layers -] end] eq $limit_layer}] \
  "signal $signal_layers, clock $clock_layers, limit $limit_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check pin_layers [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] pins above $limit_layer[examples $high_pins]"

set supply_layers {}
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq $supply_pin_layer}] "on $supply_layers, planned $supply_pin_layer"

source flow/check_supplies.tcl
check supplies_connected [expr {[llength $supply_faults] == 0}] \
  "[llength $supply_faults] supply faults[examples $supply_faults]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Centre x of each signal pin, and the edge it lies on
set pin_x    [dict create]
set pin_edge [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  dict set pin_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box yMin] == [$die yMin]} {
    dict set pin_edge $name south
  } elseif {[$box xMin] == [$die xMin]} {
    dict set pin_edge $name west
  } elseif {[$box yMax] == [$die yMax]} {
    dict set pin_edge $name north
  } elseif {[$box xMax] == [$die xMax]} {
    dict set pin_edge $name east
  } else {
    dict set pin_edge $name none
  }
}

set centre [expr {([lindex $die_area 0] + [lindex $die_area 2]) / 2.0}]
check core_clk_centre [expr {[dict get $pin_edge core_clk] eq "south"
                             && abs([dict get $pin_x core_clk] - $centre) <= 1.0}] \
  "core_clk on [dict get $pin_edge core_clk] at [dict get $pin_x core_clk], centre $centre"

if {$design eq "fea_lane"} {
  set off_edge {}
  dict for {name edge} $pin_edge {
    if {$edge ne "south"} {
      lappend off_edge "$name ($edge)"
    }
  }
  check pin_side [expr {[llength $off_edge] == 0}] \
    "[llength $off_edge] pins off the south edge[examples $off_edge]"

  foreach {group patterns span} [list \
      west   {lane_raw* lane_status* lane_clk lane_rst_n} $pins_west \
      middle {truth_*} $pins_middle \
      east   {entry_* reg_* lane_active lane_enable core_rst_n scan_* test_mode} $pins_east] {
    set outside {}
    dict for {name x} $pin_x {
      foreach pattern $patterns {
        if {[string match $pattern $name] && ($x < [lindex $span 0] || $x > [lindex $span 1])} {
          lappend outside $name
        }
      }
    }
    check pin_region_$group [expr {[llength $outside] == 0}] \
      "[llength $outside] pins outside $span um[examples $outside]"
  }
}

if {$design eq "milarite_fea"} {
  set handle [open $pin_order_file]
  set listed [dict create south {} west {}]
  foreach line [split [read $handle] \n] {
    if {![regexp {^\s*(#|$)} $line]} {
      dict lappend listed [lindex $line 0] [lindex $line 1]
    }
  }
  close $handle

  foreach edge {south west} {
    set wrong {}
    foreach name [dict get $listed $edge] {
      if {![dict exists $pin_edge $name] || [dict get $pin_edge $name] ne $edge} {
        lappend wrong $name
      }
    }
    check pin_side_$edge [expr {[llength $wrong] == 0}] \
      "[llength [dict get $listed $edge]] listed, [llength $wrong] off the $edge edge[examples $wrong]"
  }

  set previous -1.0
  set out_of_order {}
  foreach name [dict get $listed south] {
    if {[dict exists $pin_x $name]} {
      set x [dict get $pin_x $name]
      if {$x <= $previous} {
        lappend out_of_order $name
      }
      set previous $x
    }
  }
  check pin_order [expr {[llength $out_of_order] == 0}] \
    "[llength $out_of_order] south pins out of order[examples $out_of_order]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc sorted_by_name {instances} {
  set entries {}
  foreach inst $instances {
    lappend entries [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $entries] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set unfixed {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unfixed [$inst getName]
  }
}
check macros_fixed [expr {[llength $unfixed] == 0}] \
  "[llength $macros] macros, [llength $unfixed] movable[examples $unfixed]"

if {$design eq "fea_lane"} {
  set column [sorted_by_name $macros]
  set wrong {}
  # The column stands at the core's north edge, moved down by less than
  # one M4 track step so that its pins sit on tracks, then stacks unbroken.
  lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] origin count step
  set top [$core yMax]
  set first 1
  foreach inst $column {
    set box [$inst getBBox]
    set drop [expr {$top - [$box yMax]}]
    set stacked [expr {$first ? ($drop >= 0 && $drop < $step) : ($drop == 0)}]
    set first 0
    if {[$inst getOrient] ne $column_orientation || [$box xMin] != [$core xMin] || !$stacked} {
      lappend wrong "[$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMax]]"
    }
    set top [$box yMin]

    # Signal pins must face the core, east of the macro's centre line
    set west_pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        set pin [$iterm getBBox]
        if {[$pin xMax] < ([$box xMin] + [$box xMax]) / 2} {
          incr west_pins
        }
      }
    }
    if {$west_pins > 0} {
      lappend wrong "[$inst getName] has $west_pins pins facing west"
    }
  }
  check macro_column [expr {[llength $column] == 3 && [llength $wrong] == 0}] \
    "[llength $column] macros, [llength $wrong] faults[examples $wrong]"
}

if {$design eq "milarite_fea"} {
  set lanes {}
  set banks {}
  foreach inst $macros {
    set cell [[$inst getMaster] getName]
    if {$cell eq $partition_cell} {
      lappend lanes $inst
    } elseif {$cell eq $bank_cell} {
      lappend banks $inst
    }
  }
  set row [concat [sorted_by_name $lanes] [sorted_by_name $banks]]
  set wrong {}
  set previous ""
  foreach inst $row {
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"
        || abs([$box yMax] - round($row_top * $dbu)) > round($check_row_tolerance * $dbu)} {
      lappend wrong "[$inst getName] [$inst getOrient] top [um [$box yMax]]"
    }
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$channel < 0 || $channel > $check_max_channel} {
        lappend wrong "[format %.2f $channel] um channel west of [$inst getName]"
      }
    }
    set previous $inst
  }
  check macro_row [expr {[llength $lanes] == 8 && [llength $banks] == 4 && [llength $wrong] == 0}] \
    "[llength $lanes] partitions, [llength $banks] banks, [llength $wrong] faults[examples $wrong]"
}

# ----------------------------------------------------------------------------
# Clock gates at their pins
# ----------------------------------------------------------------------------

set gates 0
set far_gates {}
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [[[$inst findITerm CLK] getNet] getBTerms]
  if {[llength $ports] != 1} {
    continue
  }
  incr gates
  set pin  [[lindex $ports 0] getBBox]
  set gate [$inst getBBox]
  set distance [um [expr {abs(([$gate xMin] + [$gate xMax] - [$pin xMin] - [$pin xMax]) / 2)
                          + abs(([$gate yMin] + [$gate yMax] - [$pin yMin] - [$pin yMax]) / 2)}]]
  if {$distance > $check_gate_distance || [$inst getPlacementStatus] ne "FIRM"} {
    lappend far_gates "[$inst getName] [format %.1f $distance] um [$inst getPlacementStatus]"
  }
}
check gates_at_pins [expr {[llength $far_gates] == 0}] \
  "$gates gates on clock ports, [llength $far_gates] not fixed within $check_gate_distance um[examples $far_gates]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach inst $cells {
    if {![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend intruders "[$inst getName] by [$macro getName]"
    }
  }
}
check keep_out [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells inside the macro halos[examples $intruders]"

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------

if {$stage eq "place"} {
  set unplaced 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

  set stages [synchronizer_stages $block $first_stage_register]
  set plain {}
  set scan_flops 0
  set open_enable {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      incr scan_flops
      if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open_enable [$inst getName]
      }
    } elseif {[string match DFF* $master] && ![dict exists $stages [$inst getName]]} {
      lappend plain "[$inst getName] ($master)"
    }
  }
  check scan_swapped [expr {[llength $plain] == 0 && $scan_flops > 0}] \
    "$scan_flops scan flops, [llength $plain] plain flops outside synchronizers[examples $plain]"
  check synchronizers_kept [expr {[dict size $stages] > 0}] "[dict size $stages] synchronizer stages"
  check scan_pins_connected [expr {[llength $open_enable] == 0}] \
    "[llength $open_enable] scan flops with SE or SI open[examples $open_enable]"
}

puts "$design $stage: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
