# ============================================================================
# flat.mk : flat timing and the clock report across both levels
# ============================================================================

FLAT_DIR    := $(LAYOUT_DIR)/flat
FLAT_INPUTS := $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.def
FLAT_ENV     = LANE_NETLIST=$(LANE_DIR)/6_final.v LANE_SPEF=$(LANE_DIR)/6_final.spef \
               TOP_NETLIST=$(TOP_DIR)/6_final.v TOP_SPEF=$(TOP_DIR)/6_final.spef REPORT_DIR=$(FLAT_DIR)
FLAT_MODES  := func shift
FLAT_CORNERS := SS FF
BAD_GATE       := tests/cases/clock_report_late_gate.tcl
BAD_WRITE_PORT := tests/cases/clock_report_open_write_port.tcl
BAD_TIMING     := tests/cases/flat_timing_slow_command.tcl
BAD_DERATE     := tests/cases/flat_timing_regfile_derate.tcl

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

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# bad_case NAME,SCRIPT,LOG,ENV,CASE,PATTERN: shell text that passes when the
# session fails on the bad input with a line that matches the pattern
bad_case = { $(4) CASE=$(5) $(FLAT_ENV) $(PNR) -threads $(THREADS) -exit -no_init $(2) > $(FLAT_DIR)/$(3).log 2>&1 \
    && status=0 || status=$$?; \
  grep -E '^FAIL ' $(FLAT_DIR)/$(3).log || true; \
  if [ $$status -ne 0 ] && grep -qE '$(6)' $(FLAT_DIR)/$(3).log; then echo "$(1): bad input $(5) detected"; \
  else echo "$(1): bad input $(5) NOT detected"; false; fi; }

CLOCK_BAD_ENV  := CORNER=SS TOP_SDC=constraints/milarite_fea_func.sdc
TIMING_BAD_ENV := TOP_SDC=constraints/milarite_fea_func.sdc

# The report must fail when one lane gate's clock comes late, and when a
# lane region is left with fewer than three write ports
clock-report-test: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	  $(call bad_case,clock report,checks/flat/clock_report.tcl,clock_bad,$(CLOCK_BAD_ENV),$(BAD_GATE),^FAIL core trunk at the lane gates) || failed=1; \
	  $(call bad_case,clock report,checks/flat/clock_report.tcl,clock_bad_write_port,$(CLOCK_BAD_ENV),$(BAD_WRITE_PORT),^FAIL lane_clk5 region +2 write ports) || failed=1; \
	  exit $$failed

# Flat timing must fail when the command input's path misses at FF, and
# when a register file is left at the design's 5% derate
flat-timing-test: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	  $(call bad_case,flat timing,checks/flat/flat_timing.tcl,timing_bad,CORNER=FF $(TIMING_BAD_ENV),$(BAD_TIMING),^FAIL setup core_clk .* cmd_valid -> ) || failed=1; \
	  $(call bad_case,flat timing,checks/flat/flat_timing.tcl,timing_bad_derate,CORNER=SS $(TIMING_BAD_ENV),$(BAD_DERATE),^FAIL derate +u_lane5/u_delay_line.u_regfile2.u_macro ) || failed=1; \
	  exit $$failed
