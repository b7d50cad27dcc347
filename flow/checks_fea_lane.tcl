# ============================================================================
# checks_fea_lane.tcl : lane partition check and picture settings
# ============================================================================

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Lower metal in the partition, and the grid at the top, would hide the cells
set picture_hidden {
  Layers/M1 Layers/M2 Layers/M3 Layers/M4
  Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5
}
set picture_resolution          0.05
set picture_width               500

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set check_aspect_ratio          0.75
set check_aspect_tolerance      0.03
set check_utilization_tolerance 3.0
set check_max_utilization       72.0
set check_gate_distance         5.0
