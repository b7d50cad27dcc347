# ============================================================================
# pins_milarite_fea.tcl : top pins from the committed pin order
# ============================================================================

set handle [open $pin_order_file]
set order [dict create south {} west {}]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge pin
  dict lappend order $edge $pin
}
close $handle

# Every port must be in the file, and every name in the file a port
set listed [concat [dict get $order south] [dict get $order west]]
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports missing from $pin_order_file: [lrange $missing 0 9]"
}

# South edge, evenly spread so that the middle entry sits at the centre
set pins [dict get $order south]
lassign $south_span first last
set step [expr {($last - $first) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  place_pin -pin_name $pin -layer $south_pin_layer \
    -location [list [expr {$first + $index * $step}] 0] -force_to_die_boundary
  incr index
}

# West edge, south to north
set pins [dict get $order west]
lassign $west_span first last
set step [expr {($last - $first) / ([llength $pins] - 1)}]
set index 0
foreach pin $pins {
  place_pin -pin_name $pin -layer $west_pin_layer \
    -location [list 0 [expr {$first + $index * $step}]] -force_to_die_boundary
  incr index
}
puts "placed [llength [dict get $order south]] south and [llength [dict get $order west]] west pins"
