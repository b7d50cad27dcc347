# ============================================================================
# timing_aim.tcl : layout steps aim at the sign-off reading
# ============================================================================

# The router's estimates and repairs take the sign-off factors on top of the
# constraints' derates. LAYOUT_AIM=0 leaves them out for a comparison run.
if {![info exists ::env(LAYOUT_AIM)] || $::env(LAYOUT_AIM) ne "0"} {
  set_signoff_aim
}
