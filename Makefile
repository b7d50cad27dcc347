# ============================================================================
# Makefile : synthesis, equivalence, early sign-off and CI
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

export FLOW_HOME ?= /opt/orfs/flow

BUILD   := build
KIT     := $(FLOW_HOME)/platforms/asap7
SIGNOFF := signoff

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL lists come from the sign-off design descriptions, in their order.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TOP_RTL  := $(call design_files,design.json)
LANE_RTL := $(call design_files,designs/fea_lane.json)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Slow corner in three thresholds, macros last. The first file sets the
# units of the synthesis run.
LIB_DIR := $(KIT)/lib/NLDM
VTS     := LVT RVT SLVT

SLOW_LIBERTY := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBERTY := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib

KIT_LEF := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeregfile_128x64.lef \
  $(KIT)/lef/fakeram_256x128.lef

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its settings and input files
# changes, so a stage reruns on new content and never on a new date.
# The scratch file is named by the shell's process, since the own checks
# and the top's sign-off may stamp the same inputs at once.
define content_stamp
	@mkdir -p $(@D)
	@next=$@.next.$$$$; { echo '$(strip $(1))'; sha256sum $(2); } | sha256sum > $$next; \
	  if cmp -s $$next $@; then rm -f $$next; else mv -f $$next $@; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_LANE := $(BUILD)/synth/fea_lane
SYNTH_TOP  := $(BUILD)/synth/milarite_fea
SYNTH_ENV  := SYNTH_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" SYNTH_LEF="$(KIT_LEF)"

$(SYNTH_LANE)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBERTY) $(MACRO_LIBERTY) $(KIT_LEF), \
	  $(SYNTH_FILES) constraints/fea_lane_func.sdc constraints/fea_derates.sdc $(LANE_RTL))

$(SYNTH_LANE)/netlist.v: $(SYNTH_LANE)/inputs.sha
	@echo "synthesis: fea_lane -> $(@D)/synth.log"
	@rm -rf $(@D)/stages
	@$(SYNTH_ENV) $(SYNTH) fea_lane $(@D) constraints/fea_lane_func.sdc - $(LANE_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

$(SYNTH_TOP)/inputs.sha: FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SLOW_LIBERTY) $(MACRO_LIBERTY) $(KIT_LEF), \
	  $(SYNTH_FILES) constraints/milarite_fea_func.sdc constraints/fea_derates.sdc $(TOP_RTL))

# The partitions stay instances; they are hardened apart.
$(SYNTH_TOP)/netlist.v: $(SYNTH_TOP)/inputs.sha
	@echo "synthesis: milarite_fea -> $(@D)/synth.log"
	@rm -rf $(@D)/stages
	@$(SYNTH_ENV) $(SYNTH) milarite_fea $(@D) constraints/milarite_fea_func.sdc fea_lane $(TOP_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(@D)/synth.log

.PHONY: all synth-lane synth-top
all: synth-lane synth-top
synth-lane: $(SYNTH_LANE)/netlist.v
synth-top: $(SYNTH_TOP)/netlist.v

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The partition's last netlist is the placed one once the layout flow is
# in place, and the synthesized one before.
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
include checks/scan.mk
include checks/flat.mk
include checks/own.mk
include checks/s3.mk
include checks/mutants.mk
include checks/bench.mk
include tools/mutant_eq.mk
include checks/report/report.mk
include flow/handoff.mk
LANE_LAST_STAGE   := place-lane
LANE_LAST_NETLIST := $(BUILD)/layout/fea_lane/2_place.v
LANE_EARLY_INPUT  := $(BUILD)/layout/fea_lane/2_place.def
else
LANE_LAST_STAGE   := $(SYNTH_LANE)/netlist.v
LANE_LAST_NETLIST := $(SYNTH_LANE)/netlist.v
LANE_EARLY_INPUT  := $(SYNTH_LANE)/netlist.v
endif

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs in in/.
EQ_LANE := $(BUILD)/eq/fea_lane

comma := ,
yaml_list = $(subst $() ,$(comma) ,$(foreach word,$(1),'$(word)'))

$(EQ_LANE)/inputs.sha: FORCE $(LANE_LAST_STAGE) $(SYNTH_LANE)/netlist.v
	$(call content_stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(SLOW_LIBERTY) $(MACRO_LIBERTY), \
	  $(LANE_LAST_NETLIST) $(SYNTH_LANE)/netlist.v $(EQUIV_FILES) $(LANE_RTL))

$(EQ_LANE)/proved: $(EQ_LANE)/inputs.sha
	@echo "equivalence: $(LANE_LAST_NETLIST) against the RTL -> $(@D)/equiv.out"
	@rm -rf $(@D)/in $(@D)/job.yaml $(@D)/equiv.out
	@mkdir -p $(@D)/in
	@$(call synth_reference,fea_lane,$(SLOW_LIBERTY) $(MACRO_LIBERTY),scan_out,$(@D)/in,$(LANE_RTL)) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@$(EQUIV_NETLIST) $(LANE_LAST_NETLIST) fea_lane scan_out $(@D)/in/netlist.v
	@cp -r $(SYNTH_LANE)/stages $(@D)/in/stages
	@sed -e "s|@TOP@|fea_lane|" \
	    -e "s|@LIBERTY@|$(call yaml_list,$(SLOW_LIBERTY) $(MACRO_LIBERTY))|" \
	    -e "s|@CLOCKS@|'core_clk', 'lane_clk'|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(EQUIV_JOB) > $(@D)/job.yaml
	@cd "$$(readlink -f $(@D))" && $(EQUIV) job.yaml > equiv.out 2>&1 || { tail -20 equiv.out; exit 1; }
	@$(EQUIV_SUMMARY) $(@D)/equiv.out
	@touch $@

.PHONY: eqcheck-lane
eqcheck-lane: $(EQ_LANE)/proved

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------

EARLY := $(BUILD)/signoff_early

.PHONY: early early-lane early-top
early: early-lane early-top

early-lane: $(LANE_LAST_STAGE)
	$(SIGNOFF) run signoff/fea_lane.toml --early $(LANE_EARLY_INPUT) --out $(EARLY)/fea_lane -j $(THREADS)

early-top: $(SYNTH_TOP)/netlist.v
	$(SIGNOFF) run signoff/milarite_fea.toml --early $(SYNTH_TOP)/netlist.v --out $(EARLY)/milarite_fea -j $(THREADS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

RUNS := $(BUILD)/signoff_runs

.PHONY: ci ci-bench
# The mutant check rebuilds the bench for every mutant, so it takes most of
# the machine while it runs; nothing else runs beside it in CI.
BENCH_THREADS ?= 12

ci-bench:
	$(SIGNOFF) run signoff/fea_lane.toml --only lock,design,bench,coverage,mutants --out $(RUNS)/ci_fea_lane -j $(BENCH_THREADS)
	$(SIGNOFF) run signoff/milarite_fea.toml --only lock,design,bench,coverage,mutants --out $(RUNS)/ci_milarite_fea -j $(BENCH_THREADS)

ci: ci-bench
	$(MAKE) place-lane
	$(MAKE) eqcheck-lane
	$(MAKE) early
	$(MAKE) check-floorplan
	@echo "ci: 7 passed, 0 failed"

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Both levels from the RTL to GDS, then the whole sign-off of the partition
# beside the project's own checks, and the top's once the partition's has
# ended: the top's levels check and its power read the partition's verdict
# and figures from the partition's own run, as the sign-off's help on levels
# says.
OWN_CHECKS := clock-report clock-report-test flat-timing flat-timing-test \
              scan-shift-lane scan-shift-top scan-shift-test \
              scan-enable-lane scan-enable-top scan-enable-test \
              spec-checks spec-checks-test
OWN_CHECKS += s3-carry s3-carry-test mutant-proofs mutant-proofs-test
OWN_CHECKS += bench-rules bench-rules-test
OWN_CHECKS += port-slack port-slack-test

.PHONY: signoff signoff-lane signoff-top own-checks
# A level that is not signed off must not stop the rest: each part runs,
# and the target fails after all of them if any failed. The partition's
# sign-off and the own checks take four threads each beside each other.
OWN_THREADS  ?= 4
LANE_SIGNOFF_JOBS ?= 4

signoff:
	@status=0; \
	$(MAKE) --no-print-directory layout-lane layout-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks THREADS=$(OWN_THREADS) > $(BUILD)/own_checks.log 2>&1 & own=$$!; \
	$(MAKE) --no-print-directory signoff-lane SIGNOFF_JOBS=$(LANE_SIGNOFF_JOBS) > $(BUILD)/signoff_lane.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/signoff_lane.log $(BUILD)/own_checks.log; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a run's figures
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_ARGS ?=

# The partition's run leaves its exit status in LANE_SIGNOFF_END once it has
# ended, and removes it while it runs; the top's run starts only when that
# file is there and newer than the partition's GDS, since it reads the
# partition's verdict and power from the partition's own run.
LANE_SIGNOFF_END := $(BUILD)/signoff_lane.end

signoff-lane: layout-lane
	@rm -f $(LANE_SIGNOFF_END)
	@status=0; $(SIGNOFF) run signoff/fea_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=$$?; \
	echo $$status > $(LANE_SIGNOFF_END); exit $$status

.PHONY: lane-signoff-ended
lane-signoff-ended:
	@test -f $(LANE_SIGNOFF_END) -a $(LANE_SIGNOFF_END) -nt $(LANE_DIR)/6_final.gds || \
	{ echo "signoff-top: no ended run of the partition's whole sign-off on its present GDS; run make signoff-lane first"; exit 1; }

signoff-top: lane-signoff-ended layout-top
	$(SIGNOFF) run signoff/milarite_fea.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks: $(OWN_CHECKS)
