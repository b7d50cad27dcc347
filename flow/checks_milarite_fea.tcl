# ============================================================================
# checks_milarite_fea.tcl : top-level check and picture settings
# ============================================================================

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Lower metal in the partition, and the grid at the top, would hide the cells
set picture_hidden {
  Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
  Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
  Nets/Power Nets/Ground
}
set picture_resolution          0.15
set picture_width               1600

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set check_aspect_ratio          4.0
set check_aspect_tolerance      0.2
set check_max_utilization       60.0
set check_max_channel           12.0
# Macros snapped onto their pins' routing tracks may stand up to one M4
# track below the row's top edge.
set check_row_tolerance         0.048
set check_gate_distance         5.0
