# ============================================================================
# miter.ys : the designs under the harness, on one global clock
# ============================================================================

@READ@
read_verilog -formal -sv @DIR@/harness.sv
hierarchy -top proof_harness
proc
flatten
opt_clean

# latches, gated clocks and the asynchronous reset synchronizers stay exact
clk2fflogic
opt -keepdc
opt_clean

write_json @DIR@/clocked.json
