# ============================================================================
# scan_enable_flat.tcl : bad input, scan_en tree taken apart
# ============================================================================

# Deliberate test fault: every SE pin is moved onto the scan_en port net, as
# if repair had left the net unbuffered.
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    $enable disconnect
    $enable connect $scan_enable
  }
}
