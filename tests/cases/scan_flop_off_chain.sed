# ============================================================================
# scan_flop_off_chain.sed : bad input, one scan flop on no chain
# ============================================================================

# Deliberate test fault: the first plain flop of the netlist becomes a scan
# flop with SE and SI open, so the netlist holds one scan flop more than the
# chain report lists.
0,/^\( *\)DFFHQNx1_ASAP7_75t_R /s//\1SDFHx1_ASAP7_75t_R /
