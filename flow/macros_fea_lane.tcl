# ============================================================================
# macros_fea_lane.tcl : delay-line column on the west edge
# ============================================================================

set found {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $macro_cells [[$inst getMaster] getName]] >= 0} {
    lappend found [list [$inst getName] $inst]
  }
}
set column {}
foreach entry [lsort -dictionary -index 0 $found] {
  lappend column [lindex $entry 1]
}
if {[llength $column] != 3} {
  error "expected three delay-line macros, found [llength $column]"
}

source flow/macro_tracks.tcl

# Slice 0 at the north end, the rest stacked below it without a gap
set top [expr {round($column_top * $dbu)}]
foreach inst $column {
  set height [[$inst getMaster] getHeight]
  set top [expr {$top - $height}]
  $inst setOrient $column_orientation
  $inst setLocation [expr {round($column_x * $dbu)}] $top
  lassign [snap_macro_to_tracks $block $inst] shift_x shift_y
  set top [expr {$top - $shift_y}]
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [expr {([lindex [$inst getLocation] 0]) / double($dbu)}] [expr {$top / double($dbu)}] $column_orientation"
}
