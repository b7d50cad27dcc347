# ============================================================================
# rc_milarite_fea.tcl : top wire values beyond the platform's
# ============================================================================

set_wire_rc -clock -layer M5

# The platform leaves M8 and M9 without resistance, which stops grid
# analysis; these are the extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
