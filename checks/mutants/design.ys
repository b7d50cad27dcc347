# ============================================================================
# design.ys : one design of a proof, cut and opened for the harness
# ============================================================================

read_slang @FILES@ --top fea_lane @BOXES@
hierarchy -top fea_lane
proc
memory -nomap
memory_map
opt_clean

tee -q -o @OUT@.ports select -list fea_lane/i:* fea_lane/o:*

# cut modules become ports, then every register output
@EVERT@
tee -q -o @OUT@.cut select -list fea_lane/i:* fea_lane/o:*
expose -dff
select -set registers fea_lane/t:$*dff* fea_lane/t:$*dlatch* fea_lane/t:$ff
tee -q -o @OUT@.regs select -list @registers %co1:+[Q] @registers %d
tee -q -o @OUT@.memories select -list fea_lane/t:$mem*

rename fea_lane @NAME@
hierarchy -top @NAME@ -purge_lib
write_rtlil @OUT@.il
write_json @OUT@.json
