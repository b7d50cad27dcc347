# ============================================================================
# own.mk : the project's own checks beside sign-off
# ============================================================================

# The root Makefile includes this file after the tool settings in tools/.

OWN_BUILD   ?= $(BUILD)/checks
OWN_LAYOUT  ?= $(LAYOUT_DIR)
OWN_SYNTH   ?= $(BUILD)/synth
OWN_KIT     ?= $(FLOW_HOME)/platforms/asap7
OWN_TIMEOUT ?= 1800

LANE_LEVEL := fea_lane
TOP_LEVEL  := milarite_fea

.PHONY: spec-checks spec-checks-test \
        slvt-share slvt-share-lane slvt-share-top slvt-share-test \
        utilization utilization-lane utilization-top utilization-test \
        four-state-reset four-state-reset-rtl four-state-reset-synth four-state-reset-layout four-state-reset-test \
        latency latency-test idle-ratio idle-ratio-test

spec-checks: slvt-share utilization four-state-reset latency idle-ratio
spec-checks-test: slvt-share-test utilization-test four-state-reset-test latency-test idle-ratio-test

# expect_failure NAME,LOG,STATUS,PATTERN: shell text that passes when the
# check failed with a FAIL line that matches the pattern
expect_failure = grep '^FAIL' $(2) || true; \
  if [ $(3) -ne 0 ] && grep -Eq '^FAIL $(1).*$(4)' $(2); then echo "PASS $(1)-test: bad input rejected"; \
  else echo "FAIL $(1)-test: bad input not rejected"; exit 1; fi

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

# A netlist, a DEF, or a layout folder, whose newest stage is read
SLVT_LANE  ?= $(OWN_LAYOUT)/$(LANE_LEVEL)
SLVT_TOP   ?= $(OWN_LAYOUT)/$(TOP_LEVEL)
SLVT_LIMIT := 32
SLVT_CASE  := tests/cases/slvt_share_over_limit.v

slvt-share: slvt-share-lane slvt-share-top

slvt-share-lane:
	python3 checks/slvt_share.py --level $(LANE_LEVEL) --limit $(SLVT_LIMIT) $(SLVT_LANE)

slvt-share-top:
	python3 checks/slvt_share.py --level $(TOP_LEVEL) --limit $(SLVT_LIMIT) $(SLVT_TOP)

slvt-share-test:
	@mkdir -p $(OWN_BUILD)
	@python3 checks/slvt_share.py --level $(LANE_LEVEL) --limit $(SLVT_LIMIT) $(SLVT_CASE) \
	  > $(OWN_BUILD)/slvt_share_test.log 2>&1 && status=0 || status=$$?; \
	  $(call expect_failure,slvt-share,$(OWN_BUILD)/slvt_share_test.log,$$status,SLVT 40.0%)

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The specification plans the partition's start at 54.0% and states no
# limit for either level, so the figures are reported against none.
UTIL_LANE     ?= $(OWN_LAYOUT)/$(LANE_LEVEL)
UTIL_TOP      ?= $(OWN_LAYOUT)/$(TOP_LEVEL)
UTIL_LANE_MAX ?=
UTIL_TOP_MAX  ?=
UTIL_CASE     := tests/cases/utilization_unknown_master.def

UTIL_KIT_LEF := $(OWN_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(OWN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
UTIL_LANE_LEF := $(UTIL_KIT_LEF) $(OWN_KIT)/lef/fakeregfile_128x64.lef
UTIL_TOP_LEF  := $(UTIL_KIT_LEF) $(OWN_KIT)/lef/fakeram_256x128.lef $(OWN_LAYOUT)/$(LANE_LEVEL)/views/$(LANE_LEVEL).lef

utilization: utilization-lane utilization-top

utilization-lane:
	python3 checks/utilization.py --level $(LANE_LEVEL) --target 54.0 $(if $(UTIL_LANE_MAX),--max $(UTIL_LANE_MAX)) \
	  --lef $(UTIL_LANE_LEF) -- $(UTIL_LANE)

utilization-top:
	python3 checks/utilization.py --level $(TOP_LEVEL) $(if $(UTIL_TOP_MAX),--max $(UTIL_TOP_MAX)) \
	  --lef $(UTIL_TOP_LEF) -- $(UTIL_TOP)

utilization-test:
	@mkdir -p $(OWN_BUILD)
	@python3 checks/utilization.py --level $(LANE_LEVEL) --lef $(UTIL_LANE_LEF) -- $(UTIL_CASE) \
	  > $(OWN_BUILD)/utilization_test.log 2>&1 && status=0 || status=$$?; \
	  $(call expect_failure,utilization,$(OWN_BUILD)/utilization_test.log,$$status,without a LEF macro)

# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

OWN_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_MODELS := models/ICGx2_ASAP7_75t_R.v models/AO22x2_ASAP7_75t_SL.v models/fakeram_256x128.v models/fakeregfile_128x64.v
OWN_MACRO_MODELS := models/fakeram_256x128.v models/fakeregfile_128x64.v
OWN_CELLS  := $(OWN_BUILD)/cells/asap7_cells.v

# rtl_with FILE,CASE: the RTL list with one file replaced by a bad copy
rtl_with = $(patsubst $(1),$(2),$(OWN_RTL))

# file_list NAME,FILES: a simulator file list, one path a line
define file_list
	@mkdir -p $(OWN_BUILD)
	@printf '%s\n' $(2) > $(OWN_BUILD)/$(1).f
endef

# The kit ships RVT models only. The scan check's generator makes the LVT
# and SLVT names from them and delays the flops' outputs, which keeps a
# routed clock tree of zero-delay buffers from racing its own flops.
$(OWN_CELLS): checks/scan/cell_models.py
	@mkdir -p $(@D)
	python3 checks/scan/cell_models.py $(OWN_KIT)/verilog/stdcell $@

# simulation NAME,TOPS,KIND,PLUSARGS: run, keep the log, and show its result
# lines. KIND is rtl or gates. A run passes on exit 0 with a PASS line.
define simulation
	@echo "simulation: $(1) -> $(OWN_BUILD)/$(1).log"
	@timeout $(OWN_TIMEOUT) $(call simulate_$(3),$(2),$(OWN_BUILD)/$(1).f) $(4) \
	  > $(OWN_BUILD)/$(1).log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(OWN_BUILD)/$(1).log || echo "FAIL $(1): no result line, exit $$status"; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(OWN_BUILD)/$(1).log
endef

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

RESET_BENCH := checks/reset/reset_tb.sv
RESET_CASE  := tests/cases/four_state_reset_output_stage.sv
RESET_FILE  := rtl/top/fea_output_stage.sv
RESET_TOP_NETLIST  ?= $(OWN_SYNTH)/$(TOP_LEVEL)/netlist.v
RESET_LANE_NETLIST ?= $(OWN_SYNTH)/$(LANE_LEVEL)/netlist.v

four-state-reset: four-state-reset-rtl four-state-reset-synth four-state-reset-layout

four-state-reset-rtl:
	$(call file_list,reset_rtl,$(OWN_RTL) $(OWN_MODELS) $(RESET_BENCH))
	$(call simulation,reset_rtl,reset_tb,rtl,+view=rtl)

four-state-reset-synth: $(OWN_CELLS)
	$(call file_list,reset_synth,$(RESET_TOP_NETLIST) $(RESET_LANE_NETLIST) $(OWN_CELLS) $(OWN_MACRO_MODELS) $(RESET_BENCH))
	$(call simulation,reset_synth,reset_tb,gates,+view=synthesis)

# Both levels at their newest layout stage with a netlist
four-state-reset-layout: $(OWN_CELLS)
	$(call file_list,reset_layout,$(POWER_TOP).v $(POWER_LANE).v $(OWN_CELLS) $(OWN_MACRO_MODELS) $(RESET_BENCH))
	$(call simulation,reset_layout,reset_tb,gates,+view=$(notdir $(POWER_TOP)))

# The case must follow the output stage's ports, or it fails to build and is
# not rejected. The bench must also name rec_valid among the unknown outputs.
four-state-reset-test:
	$(call file_list,reset_test,$(call rtl_with,$(RESET_FILE),$(RESET_CASE)) $(OWN_MODELS) $(RESET_BENCH))
	@timeout $(OWN_TIMEOUT) $(call simulate_rtl,reset_tb,$(OWN_BUILD)/reset_test.f) +view=rtl \
	  > $(OWN_BUILD)/reset_test.log 2>&1 && status=0 || status=$$?; \
	  if ! grep -Eq '^unknown at cycle [0-9]+ after release: (.*, )?rec_valid=[xz]' $(OWN_BUILD)/reset_test.log; then \
	    grep -E '^(PASS|FAIL)|error' $(OWN_BUILD)/reset_test.log | head -5; \
	    echo "FAIL four-state-reset-test: bad input not rejected, rec_valid not reported unknown after release"; exit 1; fi; \
	  $(call expect_failure,four-state-reset,$(OWN_BUILD)/reset_test.log,$$status,with X or Z)

# ----------------------------------------------------------------------------
# Truth-to-compare latency
# ----------------------------------------------------------------------------

LATENCY_BENCH := tb/fea_model_pkg.sv checks/latency/latency_tb.sv
LATENCY_CASE  := tests/cases/latency_gearbox_five_stages.sv
LATENCY_FILE  := rtl/lane/fea_lane_gearbox.sv

latency:
	$(call file_list,latency,$(OWN_RTL) $(OWN_MODELS) $(LATENCY_BENCH))
	$(call simulation,latency,latency_tb,rtl,)

latency-test:
	$(call file_list,latency_test,$(call rtl_with,$(LATENCY_FILE),$(LATENCY_CASE)) $(OWN_MODELS) $(LATENCY_BENCH))
	@timeout $(OWN_TIMEOUT) $(call simulate_rtl,latency_tb,$(OWN_BUILD)/latency_test.f) \
	  > $(OWN_BUILD)/latency_test.log 2>&1 && status=0 || status=$$?; \
	  $(call expect_failure,latency,$(OWN_BUILD)/latency_test.log,$$status,13 cycles)

# ----------------------------------------------------------------------------
# Idle power ratio
# ----------------------------------------------------------------------------

# Each level is read at its newest stage that has a netlist and a DEF, with
# its SPEF where that stage has one. The netlists run in the simulator with
# the testbench, and the nets' activity in each window is given to the
# power analysis by driver pin.
POWER_DIR     := $(OWN_BUILD)/power
POWER_CORNER  ?= TT
POWER_THREADS ?= 3
POWER_LIMIT   := 15
POWER_CASE    := tests/cases/idle_ratio_power.txt
POWER_LANE    ?= $(shell python3 checks/layout_files.py latest $(OWN_LAYOUT)/$(LANE_LEVEL) v def)
POWER_TOP     ?= $(shell python3 checks/layout_files.py latest $(OWN_LAYOUT)/$(TOP_LEVEL) v def)
POWER_BENCH   := tb/fea_model_pkg.sv tb/milarite_fea_tb.sv checks/power/power_window.sv
POWER_LEF     := $(foreach vt,R L SL,$(OWN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(OWN_KIT)/lef/fakeregfile_128x64.lef $(OWN_KIT)/lef/fakeram_256x128.lef \
  $(OWN_LAYOUT)/$(LANE_LEVEL)/views/$(LANE_LEVEL).lef

# Full load: core cycles 748 to 1248 of the workload run, in superframes 3
# to 7, with all eight lanes aligned
WORKLOAD_FROM_NS ?= 600
WORKLOAD_TO_NS   ?= 1000

# The testbench's idle run once it is listed among the sign-off runs, else
# the own idle testbench under checks/power/
IDLE_FROM_BENCH := $(shell grep -c '"+test=idle"' design.json)

power_scopes = --scope bench.dut=$(POWER_TOP).v:$(TOP_LEVEL) \
  $(foreach lane,0 1 2 3 4 5 6 7,--scope bench.dut.u_lane$(lane)=$(POWER_LANE).v:$(LANE_LEVEL))

# power_level LEVEL,STAGE,SCOPES
define power_level
	@echo "power: $(1) at $(notdir $(2)) -> $(POWER_DIR)/$(1).log"
	@DESIGN=$(1) DEF=$(2).def SPEF=$(wildcard $(2).spef) SDC=constraints/$(1)_func.sdc CORNER=$(POWER_CORNER) \
	  LAYOUT_BUILD=$(OWN_LAYOUT) OUT_DIR=$(POWER_DIR) RESULT=$(POWER_DIR)/$(1).txt \
	  ACTIVITIES="workload $(POWER_DIR)/workload idle $(POWER_DIR)/idle" SCOPES="$(3)" \
	  timeout $(OWN_TIMEOUT) $(POWER_ANALYSIS) -threads $(POWER_THREADS) -exit -no_init checks/power/power.tcl \
	  > $(POWER_DIR)/$(1).log 2>&1 || { echo "FAIL idle-ratio: power analysis of $(1)"; tail -5 $(POWER_DIR)/$(1).log; exit 1; }
endef

idle-ratio: $(OWN_CELLS)
	@test -n "$(POWER_LANE)" -a -n "$(POWER_TOP)" || { echo "FAIL idle-ratio: no layout stage with a netlist and a DEF"; exit 1; }
	@mkdir -p $(POWER_DIR)
	$(call file_list,power/workload,$(POWER_TOP).v $(POWER_LANE).v $(OWN_CELLS) $(OWN_MACRO_MODELS) $(POWER_BENCH))
	@echo "simulation: workload -> $(POWER_DIR)/workload.log"
	@timeout $(OWN_TIMEOUT) $(call simulate_gates,milarite_fea_tb power_window,$(POWER_DIR)/workload.f) \
	  +test=workload +vcd=$(POWER_DIR)/workload.vcd +from_ns=$(WORKLOAD_FROM_NS) +to_ns=$(WORKLOAD_TO_NS) \
	  > $(POWER_DIR)/workload.log 2>&1 || { echo "FAIL idle-ratio: workload simulation"; tail -5 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q '^POWER WINDOW DONE' $(POWER_DIR)/workload.log && ! grep -E '^(FAIL|BENCH FAIL)' $(POWER_DIR)/workload.log \
	  || { echo "FAIL idle-ratio: the workload run failed or ended before its window"; exit 1; }
ifeq ($(IDLE_FROM_BENCH),0)
	@echo "simulation: idle, own testbench -> $(POWER_DIR)/idle.log"
	$(call file_list,power/idle,$(POWER_TOP).v $(POWER_LANE).v $(OWN_CELLS) $(OWN_MACRO_MODELS) \
	  tb/fea_model_pkg.sv checks/power/idle_tb.sv)
	@timeout $(OWN_TIMEOUT) $(call simulate_gates,idle_tb,$(POWER_DIR)/idle.f) +vcd=$(POWER_DIR)/idle.vcd \
	  > $(POWER_DIR)/idle.log 2>&1 || { echo "FAIL idle-ratio: idle simulation"; tail -5 $(POWER_DIR)/idle.log; exit 1; }
	@grep -q '^IDLE WINDOW DONE' $(POWER_DIR)/idle.log \
	  || { echo "FAIL idle-ratio: the idle run failed or ended before its window"; exit 1; }
else
	@echo "simulation: idle window of the testbench's idle run -> $(POWER_DIR)/idle_window.log"
	$(call file_list,power/idle_window,$(OWN_RTL) $(OWN_MODELS) tb/fea_model_pkg.sv tb/milarite_fea_tb.sv)
	@timeout $(OWN_TIMEOUT) $(call simulate_rtl,milarite_fea_tb,$(POWER_DIR)/idle_window.f) +test=idle \
	  > $(POWER_DIR)/idle_window.log 2>&1 || { echo "FAIL idle-ratio: idle run of the RTL"; exit 1; }
	@echo "simulation: idle -> $(POWER_DIR)/idle.log"
	@timeout $(OWN_TIMEOUT) $(call simulate_gates,milarite_fea_tb power_window,$(POWER_DIR)/workload.f) +test=idle \
	  +vcd=$(POWER_DIR)/idle.vcd \
	  +from_ns=$$(awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" {print $$3}' $(POWER_DIR)/idle_window.log) \
	  +to_ns=$$(awk '$$1 == "FIGURE" && $$2 == "idle_end_ns" {print $$3}' $(POWER_DIR)/idle_window.log) \
	  > $(POWER_DIR)/idle.log 2>&1 || { echo "FAIL idle-ratio: idle simulation"; tail -5 $(POWER_DIR)/idle.log; exit 1; }
	@grep -q '^POWER WINDOW DONE' $(POWER_DIR)/idle.log && ! grep -E '^(FAIL|BENCH FAIL)' $(POWER_DIR)/idle.log \
	  || { echo "FAIL idle-ratio: the idle run failed or ended before its window"; exit 1; }
endif
	python3 checks/power/vcd_pins.py --root bench --vcd $(POWER_DIR)/workload.vcd --out-dir $(POWER_DIR)/workload \
	  --lef $(POWER_LEF) $(power_scopes)
	python3 checks/power/vcd_pins.py --root bench --vcd $(POWER_DIR)/idle.vcd --out-dir $(POWER_DIR)/idle \
	  --lef $(POWER_LEF) $(power_scopes)
	$(call power_level,$(LANE_LEVEL),$(POWER_LANE),$(foreach lane,0 1 2 3 4 5 6 7,bench/dut/u_lane$(lane)))
	$(call power_level,$(TOP_LEVEL),$(POWER_TOP),bench/dut)
	python3 checks/power/idle_ratio.py --limit $(POWER_LIMIT) $(POWER_DIR)/$(LANE_LEVEL).txt $(POWER_DIR)/$(TOP_LEVEL).txt

idle-ratio-test:
	@mkdir -p $(OWN_BUILD)
	@python3 checks/power/idle_ratio.py --limit $(POWER_LIMIT) $(POWER_CASE) \
	  > $(OWN_BUILD)/idle_ratio_test.log 2>&1 && status=0 || status=$$?; \
	  $(call expect_failure,idle-ratio,$(OWN_BUILD)/idle_ratio_test.log,$$status,is 21.1%)

# ----------------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------------

# The top's layout at its final stage, each corner in a session of its own.
# The check stands in for the sign-off's timing of the record outputs.
PORT_DIR     := $(OWN_BUILD)/port_slack
PORT_MODE    := func
PORT_CORNERS := SS TT FF
PORT_DEF     ?= $(OWN_LAYOUT)/$(TOP_LEVEL)/6_final.def
PORT_SPEF    ?= $(OWN_LAYOUT)/$(TOP_LEVEL)/6_final.spef
PORT_SLOW    := tests/cases/port_slack_slow_record_output.tcl
PORT_UNTIMED := tests/cases/port_slack_untimed_output.tcl

# port_session CORNER,LOG,CASE: sets status to the session's exit status
# and shows its result lines
port_session = mkdir -p $(PORT_DIR); \
  for file in $(PORT_DEF) $(PORT_SPEF); do test -s $$file || { echo "FAIL port-slack: $$file is missing or empty"; exit 1; }; done; \
  MODE=$(PORT_MODE) CORNER=$(1) DEF=$(PORT_DEF) SPEF=$(PORT_SPEF) LAYOUT_BUILD=$(OWN_LAYOUT) REPORT_DIR=$(PORT_DIR) \
  $(if $(3),CASE=$(3)) timeout $(OWN_TIMEOUT) $(PNR) -threads $(THREADS) -exit -no_init checks/report/port_slack.tcl \
  > $(PORT_DIR)/$(2).log 2>&1 && status=0 || status=$$?; \
  grep -E '^(PASS|FAIL|reference) |^port slack: ' $(PORT_DIR)/$(2).log || true

# port_case CASE,LOG,PATTERN: passes when the session fails on the case with
# a line that matches the pattern
port_case = $(call port_session,SS,$(2),$(1)); \
  if [ $$status -ne 0 ] && grep -Eq '$(3)' $(PORT_DIR)/$(2).log; then echo "PASS port-slack-test: bad input $(1) rejected"; \
  else echo "FAIL port-slack-test: bad input $(1) not rejected"; false; fi

.PHONY: port-slack port-slack-test

# Every corner runs even when an earlier one fails; the target fails after
port-slack:
	@failed=0; for corner in $(PORT_CORNERS); do \
	  echo "port slack: $(PORT_MODE) at $$corner -> $(PORT_DIR)/$(PORT_MODE)_$$corner.log"; \
	  $(call port_session,$$corner,$(PORT_MODE)_$$corner,); \
	  if [ $$status -ne 0 ] || ! grep -q '^port slack: PASS' $(PORT_DIR)/$(PORT_MODE)_$$corner.log; then \
	    tail -3 $(PORT_DIR)/$(PORT_MODE)_$$corner.log; failed=1; fi; \
	done; exit $$failed

# A record output's path made 400 ps slow must miss setup, and an output
# that no timed path reaches must fail its section
port-slack-test:
	@failed=0; \
	  { $(call port_case,$(PORT_SLOW),test_slow_output,^FAIL rec_valid +setup +-[0-9.]+ ps); } || failed=1; \
	  { $(call port_case,$(PORT_UNTIMED),test_untimed_output,^FAIL cmd_ready +(setup|hold) +no timed path); } || failed=1; \
	  exit $$failed
