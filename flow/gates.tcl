# ============================================================================
# gates.tcl : clock gates fixed beside their clock pins
# ============================================================================

# A clock gate whose clock comes straight from a port is the root of its
# tree, so it is fixed in the first free sites above that pin before the
# placer runs. Taps and endcaps are already in the rows.
set placed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend placed_boxes [$inst getBBox]
  }
}

proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [[[$inst findITerm CLK] getNet] getBTerms]
  if {[llength $ports] != 1} {
    continue
  }
  set pin   [[lindex $ports 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  set done 0
  foreach row [lsort -command {apply {{a b} {
      expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} [$block getRows]] {
    lassign [$row getOrigin] row_x row_y
    set site   [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set row_end [expr {$row_x + [$row getSiteCount] * $site}]
    if {$pin_x < $row_x || $pin_x > $row_end} {
      continue
    }
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site + $step) * $site}]
      if {$x < $row_x || $x + $width > $row_end} {
        continue
      }
      if {![overlaps $placed_boxes $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend placed_boxes [$inst getBBox]
        puts "clock gate [$inst getName] fixed at [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]"
        set done 1
        break
      }
    }
    if {$done} {
      break
    }
  }
  if {!$done} {
    error "no free site for clock gate [$inst getName] near its clock pin"
  }
}
