# ============================================================================
# scan_clock_cut.sed : bad input, one scan flop's clock tied low
# ============================================================================

# Deliberate test fault: the CLK pin of the first scan flop in the netlist is
# tied low, so no shift clock reaches that flop.
0,/^ *SDF[HL]x[0-9]*_ASAP7_75t_[A-Z]* .*\.CLK([^)]*)/s/\.CLK([^)]*)/.CLK(1'b0)/
