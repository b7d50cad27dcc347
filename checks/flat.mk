# ============================================================================
# flat.mk : flat timing and the clock report across both levels
# ============================================================================

FLAT_DIR    := $(LAYOUT_DIR)/flat
FLAT_INPUTS := $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.def
FLAT_ENV     = LANE_NETLIST=$(LANE_DIR)/6_final.v LANE_SPEF=$(LANE_DIR)/6_final.spef \
               TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef REPORT_DIR=$(FLAT_DIR)
FLAT_MODES  := func shift
FLAT_CORNERS := SS FF
BAD_CLOCK   := tests/cases/clock_report_late_gate.tcl
BAD_TIMING  := tests/cases/flat_timing_slow_command.tcl

.PHONY: clock-report clock-report-test flat-timing flat-timing-test

# flat_session SCRIPT LOG ENV
define flat_session
	@mkdir -p $(FLAT_DIR)
	@$(3) $(FLAT_ENV) $(PNR) -threads $(THREADS) -exit -no_init $(1) > $(FLAT_DIR)/$(2).log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL) |^(clock report|flat timing): ' $(FLAT_DIR)/$(2).log || true; \
	  if [ $$status -ne 0 ] || ! grep -qE '^(clock report|flat timing): PASS' $(FLAT_DIR)/$(2).log; then \
	    tail -3 $(FLAT_DIR)/$(2).log; exit 1; \
	  fi
endef

# Every corner runs even when an earlier one fails; the target fails after
clock-report: $(FLAT_INPUTS)
	@failed=0; for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory clock-report-$$corner || failed=1; done; exit $$failed

clock-report-%: $(FLAT_INPUTS)
	$(call flat_session,checks/flat/clock_report.tcl,clock_$*,CORNER=$* TOP_SDC=constraints/milarite_fea_func.sdc)

flat-timing: $(FLAT_INPUTS)
	@failed=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory flat-timing-$$mode-$$corner || failed=1; done; done; exit $$failed

flat-timing-%: $(FLAT_INPUTS)
	$(call flat_session,checks/flat/flat_timing.tcl,timing_$*,CORNER=$(lastword $(subst -, ,$*)) \
	  TOP_SDC=constraints/milarite_fea_$(firstword $(subst -, ,$*)).sdc)

# The report must fail when one lane gate's clock comes late
clock-report-test: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@CORNER=SS TOP_SDC=constraints/milarite_fea_func.sdc CASE=$(BAD_CLOCK) $(FLAT_ENV) \
	  $(PNR) -threads $(THREADS) -exit -no_init checks/flat/clock_report.tcl > $(FLAT_DIR)/clock_bad.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^FAIL ' $(FLAT_DIR)/clock_bad.log || true; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL core trunk at the lane gates' $(FLAT_DIR)/clock_bad.log; then \
	    echo "clock report: bad input $(BAD_CLOCK) detected"; \
	  else \
	    echo "clock report: bad input $(BAD_CLOCK) NOT detected"; exit 1; \
	  fi

# Flat timing must fail when the command input's path misses at FF
flat-timing-test: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@CORNER=FF TOP_SDC=constraints/milarite_fea_func.sdc CASE=$(BAD_TIMING) $(FLAT_ENV) \
	  $(PNR) -threads $(THREADS) -exit -no_init checks/flat/flat_timing.tcl > $(FLAT_DIR)/timing_bad.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^FAIL ' $(FLAT_DIR)/timing_bad.log || true; \
	  if [ $$status -ne 0 ] && grep -qE '^FAIL setup core_clk .* cmd_valid -> ' $(FLAT_DIR)/timing_bad.log; then \
	    echo "flat timing: bad input $(BAD_TIMING) detected"; \
	  else \
	    echo "flat timing: bad input $(BAD_TIMING) NOT detected"; exit 1; \
	  fi
