# ============================================================================
# floorplan_macro_unmirrored.tcl : bad floorplan for the floorplan check
# ============================================================================

# Reason: a delay-line macro left unmirrored faces its pins to the die edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}
