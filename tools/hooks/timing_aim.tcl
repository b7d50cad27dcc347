# ============================================================================
# timing_aim.tcl : layout steps aim at the sign-off reading
# ============================================================================

# The level's timing_reading says how its layout steps read timing:
#   tables     as the sign-off does, by the Liberty tables on the extracted
#              wires, with no crosstalk (set_signoff_aim -plain);
#   crosstalk  with the router's crosstalk and stacking allowances on top of
#              the constraints' derates (set_signoff_aim with its defaults).
# LAYOUT_AIM=0 leaves both out for a comparison run.
if {![info exists ::timing_reading]} {
  set ::timing_reading crosstalk
}
if {[info exists ::env(LAYOUT_AIM)] && $::env(LAYOUT_AIM) eq "0"} {
  set_signoff_aim -off
} elseif {$::timing_reading eq "tables"} {
  set_signoff_aim -plain
} elseif {$::timing_reading eq "crosstalk"} {
  set_signoff_aim
} else {
  error "timing_aim: timing_reading is '$::timing_reading', not tables or crosstalk"
}
