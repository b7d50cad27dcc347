# ============================================================================
# scan_se_low.sed : bad input, one scan flop's SE tied low in a netlist
# ============================================================================

# Deliberate test fault: the SE pin of the first scan flop in the netlist is
# tied low, so that flop takes its D input on every shift clock.
/^ *SDF/,/\.SE(/{
  /\.SE(/{
    s/\.SE([^)]*)/.SE(1'b0)/
    :rest
    n
    b rest
  }
}
