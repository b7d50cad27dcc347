# ============================================================================
# model.ys : the proof model after the power-up state is shared
# ============================================================================

read_json @DIR@/powerup.json
hierarchy -top proof_harness
opt_clean
tee -q -o @DIR@/model.stat stat
write_rtlil @DIR@/model.il
