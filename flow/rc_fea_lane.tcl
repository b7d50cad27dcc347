# ============================================================================
# rc_fea_lane.tcl : partition wire values beyond the platform's
# ============================================================================

# Clock nets are estimated on M5, which the trees use, in place of the
# platform's 51 ohm/um average.
set_wire_rc -clock -layer M5
