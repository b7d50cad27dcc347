# ============================================================================
# fea_derates.sdc : on-chip variation derates shared by every mode
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05
