# ============================================================================
# flat_timing_regfile_derate.tcl : one register file at 5% derate
# ============================================================================

# A bad input for flat timing: one register file of lane 5 gets the design's
# 5% as an instance derate, which wins over the 10% of its library cell.
set macro [get_cells u_lane5/u_delay_line.u_regfile2.u_macro]
set_timing_derate -cell_delay -early 0.95 $macro
set_timing_derate -cell_delay -late  1.05 $macro
