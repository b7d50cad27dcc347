# ============================================================================
# s3.mk : counter snapshot reads across a 2^32 carry
# ============================================================================

# The root Makefile includes this file after the tool settings in tools/.
# The testbench deposits values into the lane counters, so it stays out of
# the sign-off bench, which must not reach inside the design.

S3_BUILD   ?= $(BUILD)/checks/s3
S3_TIMEOUT ?= 600
S3_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
S3_MODELS  := $(sort $(wildcard models/*.v))
S3_BENCH   := tb/fea_model_pkg.sv tb/s3_carry_tb.sv
S3_FILE    := rtl/lane/fea_report_register_target.sv
S3_CASE    := tests/cases/s3_snapshot_live_high.sv

.PHONY: s3-carry s3-carry-test

# s3_simulate NAME,RTL: file list, run and log; leaves the exit in status
define s3_simulate
	@mkdir -p $(S3_BUILD)
	@printf '%s\n' $(2) $(S3_MODELS) $(S3_BENCH) > $(S3_BUILD)/$(1).f
	@echo "simulation: $(1) -> $(S3_BUILD)/$(1).log"
	@timeout $(S3_TIMEOUT) $(call simulate_rtl,s3_carry_tb,$(S3_BUILD)/$(1).f) +period_ns=0.8 \
	  > $(S3_BUILD)/$(1).log 2>&1 && status=0 || status=$$?; \
	  echo $$status > $(S3_BUILD)/$(1).status
endef

s3-carry:
	$(call s3_simulate,s3_carry,$(S3_RTL))
	@status=$$(cat $(S3_BUILD)/s3_carry.status); \
	  grep -E '^(PASS|FAIL) s3-carry' $(S3_BUILD)/s3_carry.log || echo "FAIL s3-carry: no result line, exit $$status"; \
	  [ $$status -eq 0 ] && grep -q '^PASS s3-carry' $(S3_BUILD)/s3_carry.log && ! grep -q '^FAIL' $(S3_BUILD)/s3_carry.log

# A register target whose high halves read the live counter must fail
s3-carry-test:
	$(call s3_simulate,s3_carry_test,$(patsubst $(S3_FILE),$(S3_CASE),$(S3_RTL)))
	@status=$$(cat $(S3_BUILD)/s3_carry_test.status); log=$(S3_BUILD)/s3_carry_test.log; \
	  grep '^FAIL' $$log || true; \
	  if grep -q '^FAIL s3-carry: .*high half 00000001 after the carry' $$log && ! grep -q '^PASS' $$log; then \
	    echo "PASS s3-carry-test: bad input rejected"; \
	  else echo "FAIL s3-carry-test: bad input not rejected, exit $$status"; exit 1; fi
