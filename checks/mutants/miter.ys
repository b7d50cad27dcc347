# ============================================================================
# miter.ys : both designs under the harness, on one global clock
# ============================================================================

read_rtlil @DIR@/gold.il
read_rtlil @DIR@/gate.il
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
