# ============================================================================
# scan_si_tied.sed : bad input, one scan link cut in a placed netlist
# ============================================================================

# Deliberate test fault: the first SI pin of the netlist is tied low, so the
# chain through that flop loses every bit shifted in ahead of it.
0,/\.SI([^)]*)/s//.SI(1'b0)/
