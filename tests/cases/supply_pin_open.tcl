# ============================================================================
# supply_pin_open.tcl : bad input, one cell's VDD pin left unconnected
# ============================================================================

# Deliberate test fault: the supply check must report this cell.
set victim [lindex [[ord::get_db_block] getInsts] 0]
[$victim findITerm VDD] disconnect
