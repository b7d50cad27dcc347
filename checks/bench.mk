# ============================================================================
# bench.mk : top bench runs with the bound partition rules
# ============================================================================

# The root Makefile includes this file after the tool settings in tools/.
# The rules reach inside the partition, so they stay out of the sign-off
# bench, which must not reach inside the design.

BENCH_RULES_BUILD     ?= $(BUILD)/checks/bench_rules
BENCH_RULES_TIMEOUT   ?= 120
BENCH_RULES_PERIOD_NS := 0.8
BENCH_RULES_FILE      := tb/fea_lane_rules.sv
BENCH_RULES_MODELS    := models/ICGx2_ASAP7_75t_R.v models/AO22x2_ASAP7_75t_SL.v \
                         models/fakeram_256x128.v models/fakeregfile_128x64.v

# Bench top, files and runs of the sign-off's design description
bench_field = $(shell python3 -c 'import json, sys; value = json.load(open("design.json"))["bench"][sys.argv[1]]; \
  print(value if isinstance(value, str) else " ".join(value))' $(1))
BENCH_RULES_TOP   := $(call bench_field,top)
BENCH_RULES_BENCH := $(call bench_field,files)
BENCH_RULES_RUNS  := $(patsubst +test=%,%,$(filter +test=%,$(call bench_field,plusargs)))

# Runs that reach every rule
BENCH_RULES_NEEDED := workload enable_cycle commands

# Bad input: the delay line's register file 1 reads in every cycle
BENCH_RULES_MUTANT      := 21
BENCH_RULES_MUTANT_RUN  := workload
BENCH_RULES_MUTANT_FAIL := u_read_rules: register file 1 read enable 1,

# Bad input of the register port rule: a read return held high for a second
# edge of a core reset. The same return falling at the first edge must pass.
BENCH_RULES_CASE      := tests/cases/register_response_held_in_reset.sv
BENCH_RULES_CASE_TOP  := register_response_held_in_reset
BENCH_RULES_CASE_FAIL := reg_rsp_valid high while core_rst_n is low

.PHONY: bench-rules bench-rules-test

# rules_runs FILE_LIST,FOLDER,RUNS: each run with its log in FOLDER and one
# PASS or FAIL line; fails after the last run if any failed. A run passes on
# exit 0 with BENCH PASS and no error or failure line, so a run that breaks
# off or never ends has no pass.
define rules_runs
failed=0; \
for run in $(3); do \
  log=$(2)/$$run.log; start=$$(date +%s.%N); \
  timeout $(BENCH_RULES_TIMEOUT) $(call simulate_rtl,$(BENCH_RULES_TOP),$(1)) +test=$$run \
    +period_ns=$(BENCH_RULES_PERIOD_NS) > $$log 2>&1 && status=0 || status=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
  rules=$$(grep -c '^ERROR: .*fea_lane_rules\.sv' $$log || true); \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -Eq '^(ERROR|FAIL|BENCH FAIL)|: error:' $$log; then \
    echo "PASS bench-rules $$run: $$seconds s"; \
  else \
    first=$$(grep -m1 '^ERROR: .*fea_lane_rules\.sv' $$log | sed -E 's|^ERROR: ([^ ]*/)?||' || true); \
    [ -n "$$first" ] || first=$$(grep -m1 -E '^(ERROR|FAIL|BENCH FAIL)|: error:' $$log || true); \
    [ $$status -ne 124 ] || first="no end within $(BENCH_RULES_TIMEOUT) s"; \
    [ -n "$$first" ] || first="no BENCH PASS line"; \
    echo "FAIL bench-rules $$run: exit $$status, $$rules rule errors, $$seconds s, first: $$first"; \
    failed=$$((failed + 1)); \
  fi; \
done; \
if [ $$failed -eq 0 ]; then echo "PASS bench-rules: $(words $(3)) of $(words $(3)) runs"; \
else echo "FAIL bench-rules: $$failed of $(words $(3)) runs failed"; exit 1; fi
endef

# rules_inputs FILES: every input present and every needed run listed
define rules_inputs
for file in $(1); do \
  [ -f $$file ] || { echo "FAIL bench-rules: $$file is missing"; exit 1; }; \
done; \
[ -z "$(filter-out $(BENCH_RULES_RUNS),$(BENCH_RULES_NEEDED))" ] \
  || { echo "FAIL bench-rules: $(filter-out $(BENCH_RULES_RUNS),$(BENCH_RULES_NEEDED)) not among the bench runs"; exit 1; }; \
[ -n "$(BENCH_RULES_TOP)" ] || { echo "FAIL bench-rules: design.json names no bench top"; exit 1; }
endef

bench-rules:
	@$(call rules_inputs,$(BENCH_RULES_MODELS) $(TOP_RTL) $(BENCH_RULES_BENCH) $(BENCH_RULES_FILE))
	@mkdir -p $(BENCH_RULES_BUILD)
	@printf '%s\n' $(BENCH_RULES_MODELS) $(TOP_RTL) $(BENCH_RULES_BENCH) $(BENCH_RULES_FILE) \
	  > $(BENCH_RULES_BUILD)/rules.f
	@echo "simulation: $(words $(BENCH_RULES_RUNS)) runs -> $(BENCH_RULES_BUILD)/RUN.log"
	@$(call rules_runs,$(BENCH_RULES_BUILD)/rules.f,$(BENCH_RULES_BUILD),$(BENCH_RULES_RUNS))

# The copy's run must fail on the rule itself, not on a build error
bench-rules-test:
	@$(call rules_inputs,tb/mutant_copy.py $(BENCH_RULES_FILE) $(BENCH_RULES_CASE))
	@folder=$(BENCH_RULES_BUILD)/mutant_$(BENCH_RULES_MUTANT); mkdir -p $$folder; \
	  python3 tb/mutant_copy.py $(BENCH_RULES_MUTANT) $(BENCH_RULES_FILE) --out $$folder/copy \
	  > $$folder/copy.log 2>&1 || { cat $$folder/copy.log; echo "FAIL bench-rules-test: no copy of mutant $(BENCH_RULES_MUTANT)"; exit 1; }; \
	  head -1 $$folder/copy.log; \
	  ( $(call rules_runs,$$folder/copy/sim.f,$$folder,$(BENCH_RULES_MUTANT_RUN)) ) \
	  > $$folder/result.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $$folder/result.log || true; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL bench-rules $(BENCH_RULES_MUTANT_RUN): .*$(BENCH_RULES_MUTANT_FAIL)' $$folder/result.log; then \
	    echo "PASS bench-rules-test: mutant $(BENCH_RULES_MUTANT) rejected"; \
	  else echo "FAIL bench-rules-test: mutant $(BENCH_RULES_MUTANT) not rejected"; exit 1; fi
	@folder=$(BENCH_RULES_BUILD)/case; mkdir -p $$folder; \
	  printf '%s\n' $(BENCH_RULES_FILE) $(BENCH_RULES_CASE) > $$folder/case.f; \
	  for held in 0 1; do \
	    timeout $(BENCH_RULES_TIMEOUT) $(call simulate_rtl,$(BENCH_RULES_CASE_TOP),$$folder/case.f) +held=$$held \
	      > $$folder/held_$$held.log 2>&1 && status=0 || status=$$?; \
	    grep -q '^CASE END held=' $$folder/held_$$held.log || { echo "FAIL bench-rules-test: case run held=$$held broke off, exit $$status"; exit 1; }; \
	    errors=$$(grep -c '^ERROR: ' $$folder/held_$$held.log || true); \
	    if [ $$held -eq 0 ] && { [ $$status -ne 0 ] || [ $$errors -ne 0 ]; }; then \
	      echo "FAIL bench-rules-test: return falling at the first reset edge rejected, $$(grep -m1 '^ERROR: ' $$folder/held_$$held.log)"; exit 1; \
	    fi; \
	    if [ $$held -eq 1 ] && { [ $$status -eq 0 ] || ! grep -q '^ERROR: .*$(BENCH_RULES_CASE_FAIL)' $$folder/held_$$held.log; }; then \
	      echo "FAIL bench-rules-test: return held into the reset not rejected"; exit 1; \
	    fi; \
	  done; \
	  echo "PASS bench-rules-test: $(notdir $(BENCH_RULES_CASE)) rejected, $$(grep -m1 '^ERROR: ' $$folder/held_1.log | sed -E 's|^ERROR: ([^ ]*/)?||')"
