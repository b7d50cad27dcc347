# ============================================================================
# check_supplies.tcl : every supply pin on a connected grid
# ============================================================================

# Sets supply_faults to the problems found in the loaded block; the caller
# decides whether to stop or to report.
set supply_faults {}

foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}

foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} connected] || $connected != 1} {
    lappend supply_faults "grid of $supply not in one piece"
  }
}
