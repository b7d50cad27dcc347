# ============================================================================
# macros_milarite_fea.tcl : partition row and log banks on the north edge
# ============================================================================

source flow/macro_tracks.tcl

proc instances_of {block cell} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Partitions in lane order, west to east
set lanes [instances_of $block $partition_cell]
if {[llength $lanes] != 8} {
  error "expected eight $partition_cell instances, found [llength $lanes]"
}
set x $lane_x
foreach inst $lanes {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_top * $dbu) - [[$inst getMaster] getHeight]}]
  snap_macro_to_tracks $block $inst
  $inst setPlacementStatus FIRM
  puts "partition [$inst getName] at $x"
  set x [expr {$x + $lane_pitch}]
}

# Log banks, pins facing west
set banks [instances_of $block $bank_cell]
if {[llength $banks] != 4} {
  error "expected four $bank_cell instances, found [llength $banks]"
}
set x $bank_x
foreach inst $banks {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_top * $dbu) - [[$inst getMaster] getHeight]}]
  snap_macro_to_tracks $block $inst
  $inst setPlacementStatus FIRM
  puts "log bank [$inst getName] at $x"
  set x [expr {$x + $bank_pitch}]
}
