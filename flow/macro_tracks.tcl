# ============================================================================
# macro_tracks.tcl : moves a placed macro so its pins sit on tracks
# ============================================================================

# The router reaches a block pin only along a track of the pin's layer, so
# a macro is moved down (horizontal pin layers) or west (vertical ones) to
# the nearest position that puts its signal pins on their tracks.
proc track_offset {block iterm} {
  set box   [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      break
    }
    break
  }
  if {$layer eq "" || $layer eq "NULL"} {
    return {}
  }
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list y [expr {($center - $origin) % $step}] $step]
  }
  lassign [$grid getGridPatternX 0] origin count step
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  return [list x [expr {($center - $origin) % $step}] $step]
}

proc signal_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend found $iterm
    }
  }
  return $found
}

proc snap_macro_to_tracks {block inst} {
  set shift_x 0
  set shift_y 0
  foreach iterm [signal_iterms $inst] {
    set offset [track_offset $block $iterm]
    if {$offset eq ""} {
      continue
    }
    lassign $offset axis miss step
    if {$axis eq "y" && $shift_y == 0 && $miss != 0} {
      set shift_y $miss
    } elseif {$axis eq "x" && $shift_x == 0 && $miss != 0} {
      set shift_x $miss
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x - $shift_x}] [expr {$y - $shift_y}]

  # Every signal pin must now be on a track
  set off_track 0
  foreach iterm [signal_iterms $inst] {
    set offset [track_offset $block $iterm]
    if {$offset ne "" && [lindex $offset 1] != 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    error "[$inst getName]: $off_track pins off their tracks after a shift of $shift_x $shift_y"
  }
  return [list $shift_x $shift_y]
}
