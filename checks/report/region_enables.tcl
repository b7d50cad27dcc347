# ============================================================================
# region_enables.tcl : top clock gate enables, distance and slack
# ============================================================================

source flow/milarite_fea.tcl
source flow/kit.tcl
read_db -hier $::env(LAYOUT)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT)/6_final.spef

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Enable register of each top clock gate: the register behind ENA, through
# buffers and at most three gates of logic
proc enable_register {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "" $depth]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return [list $inst $depth]
    }
    set logic [expr {[regexp {^(BUF|HB)} $master] ? 0 : 1}]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lassign [enable_register $input [expr {$depth + $logic}]] found found_depth
        if {$found ne ""} {
          return [list $found $found_depth]
        }
      }
    }
  }
  return [list "" $depth]
}

puts [format "%-44s %-44s %6s %6s %9s" gate "enable register" um gates "slack ps"]
set rows 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  set enable [$inst findITerm ENA]
  lassign [enable_register $enable 0] register depth
  if {$register eq ""} {
    error "region enables: no enable register found behind [$inst getName]"
  }
  lassign [centre $inst] gate_x gate_y
  lassign [centre $register] register_x register_y
  set distance [expr {(abs($gate_x - $register_x) + abs($gate_y - $register_y)) / $dbu}]
  set pin [get_pins [$inst getName]/ENA]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  if {$path eq ""} {
    error "region enables: no timed path into [$inst getName]/ENA"
  }
  puts [format "%-44s %-44s %6.0f %6d %9.1f" [$inst getName] [$register getName] $distance $depth \
    [get_property $path slack]]
  incr rows
}
puts "region enables: $rows gates at corner $corner"
