# ============================================================================
# handoff.mk : hand-off folder of the closed layouts
# ============================================================================

# The root Makefile includes this file after checks/report/report.mk.
HANDOFF_DIR  ?= $(LAYOUT_DIR)/handoff
HANDOFF_TEST ?= $(BUILD)/handoff_test
RCX_RULES    := $(KIT)/rcx_patterns.rules

.PHONY: handoff handoff-files handoff-test

# ----------------------------------------------------------------------------
# Shift mode resolved
# ----------------------------------------------------------------------------

# Each level's shift constraints are read on its routed database and
# written out, so that the helper they source is resolved as in the
# functional 6_final.sdc. A written file that still sources one fails.
SHIFT_SDC := $(LANE_DIR)/6_final_shift.sdc $(TOP_DIR)/6_final_shift.sdc

# shift_sdc DESIGN DIR NETLIST
define shift_sdc

$(2)/6_final_shift.stamp: $(2)/6_final.stamp FORCE
	$$(call layout_stamp,$(2)/6_final.stamp flow/shift_sdc.tcl)

$(2)/6_final_shift.sdc: $(2)/6_final_shift.stamp | $(2)/6_final.def
	$$(call layout_stage,$(1),$(2),$(3),constraints/$(1)_shift.sdc,flow/shift_sdc.tcl,6_final_shift,CORNERS="$(REPAIR_CORNERS)")
	@python3 flow/manifest.py resolved $$@

endef

$(eval $(call shift_sdc,fea_lane,$(LANE_DIR),$(LANE_NETLIST)))
$(eval $(call shift_sdc,milarite_fea,$(TOP_DIR),$(TOP_NETLIST)))

# The views and resolved constraints that the hand-off adds to the layouts
handoff-files: $(TOP_VIEWS) $(SHIFT_SDC)

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

# DESTINATION=SOURCE, the destination inside the hand-off folder
handoff_level = $(1)/$(1).def=$(2)/6_final.def $(1)/$(1).odb=$(2)/6_final.odb $(1)/$(1).gds=$(2)/6_final.gds \
  $(1)/$(1).v=$(2)/6_final.v $(1)/$(1)_pg.v=$(2)/6_final_pg.v $(1)/$(1).spef=$(2)/6_final.spef \
  $(1)/$(1).sdc=$(2)/6_final.sdc $(1)/$(1)_shift.sdc=$(2)/6_final_shift.sdc \
  $(1)/$(1).lef=$(2)/views/$(1).lef $(foreach corner,$(CORNERS),$(1)/$(1)_$(corner).lib=$(2)/views/$(1)_$(corner).lib)

HANDOFF_LAYOUT := $(call handoff_level,fea_lane,$(LANE_DIR)) $(call handoff_level,milarite_fea,$(TOP_DIR))

HANDOFF_SDC := fea_derates.sdc fea_lane_func.sdc fea_lane_shift.sdc milarite_fea_func.sdc milarite_fea_shift.sdc
HANDOFF_REPOSITORY := $(foreach file,$(HANDOFF_SDC),constraints/$(file)=constraints/$(file)) \
  pins/$(notdir $(PIN_ORDER))=$(PIN_ORDER)

HANDOFF_REPORTS := clock/clock_report.rst=$(DOC_BUILD)/clock_report.rst \
  clock/clock_structure.png=$(DOC_BUILD)/clock_structure.png \
  clock/clock_structure.txt=$(DOC_BUILD)/clock_structure.txt

HANDOFF_ENTRIES := $(HANDOFF_LAYOUT) $(HANDOFF_REPOSITORY) $(HANDOFF_REPORTS)

# Lines for the manifest's header
HANDOFF_NOTES := \
  --note "SPEF: one per level. The kit's extraction rules hold one RC model, so SS, TT and FF read the same parasitics." \
  --note "SDC: <level>.sdc (functional) and <level>_shift.sdc (scan shift) are resolved. Each is written from the routed database and sources no file." \
  --note "SDC: the mode files under constraints/ are their inputs. They source fea_derates.sdc beside them and /opt/signoff/sdc.tcl, which is not in the hand-off." \
  --note "LEF and Liberty: each level's Liberty views are written one corner a session, from constraints without set_driving_cell." \
  --note "ODB: the router's own databases; other tools read the DEF."

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Inputs are checked before anything is made. The manifest script writes
# the folder anew, so that it holds exactly what its manifest lists, and
# never clears a folder without a manifest.
handoff:
	@python3 flow/manifest.py check --layout $(LAYOUT_DIR) $(HANDOFF_LAYOUT) $(HANDOFF_REPOSITORY)
	@# One SPEF serves every corner only while the rules hold one RC model
	@models=$$(grep -c '^DensityModel' $(RCX_RULES)) || { echo "FAIL handoff: cannot read $(RCX_RULES)"; exit 1; }; \
	  if [ "$$models" -ne 1 ]; then \
	    echo "FAIL handoff: $(RCX_RULES) holds $$models RC models and the flow writes one SPEF; the others are missing"; \
	    exit 1; \
	  fi
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) report-files
	@python3 flow/manifest.py write --layout $(LAYOUT_DIR) --report-dir $(DOC_BUILD) --out $(HANDOFF_DIR) \
	  $(HANDOFF_NOTES) $(HANDOFF_ENTRIES)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case runs the hand-off on a folder of links to the layout, with one
# file taken away or swapped as the case says, and must see it fail with
# the case's message before anything is copied.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*.txt)

# The clock report document must refuse a log whose session did not finish
HANDOFF_CLOCK_CASE := tests/cases/handoff_clock_log_truncated.log

handoff-test:
	@test -n "$(HANDOFF_CASES)" || { echo "FAIL handoff-test: no case in tests/cases"; exit 1; }
	@failed=0; for case in $(HANDOFF_CASES); do \
	  layout=$(HANDOFF_TEST)/layout; rm -rf $(HANDOFF_TEST); mkdir -p $$layout; \
	  for level in fea_lane milarite_fea; do cp -rs $(abspath $(LAYOUT_DIR))/$$level $$layout/ || exit 1; done; \
	  expect=""; \
	  while read -r verb path rest; do \
	    case "$$verb" in \
	      remove) rm -f $$layout/$$path ;; \
	      replace) rm -f $$layout/$$path && ln -s $(abspath .)/$$rest $$layout/$$path ;; \
	      expect) expect="$$path$${rest:+ $$rest}" ;; \
	      ''|'#'*) ;; \
	      *) echo "FAIL handoff-test: unread line in $$case: $$verb"; exit 1 ;; \
	    esac; \
	  done < $$case; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff LAYOUT_DIR=$$layout \
	    HANDOFF_DIR=$(HANDOFF_TEST)/handoff DOC_BUILD=$(HANDOFF_TEST)/report > $(HANDOFF_TEST).log 2>&1 \
	    && status=0 || status=$$?; \
	  if [ $$status -ne 0 ] && grep -qF -- "$$expect" $(HANDOFF_TEST).log && [ ! -e $(HANDOFF_TEST)/handoff ]; then \
	    echo "PASS handoff-test: $$case rejected"; \
	  else \
	    echo "FAIL handoff-test: $$case not rejected"; tail -5 $(HANDOFF_TEST).log; failed=1; \
	  fi; \
	done; \
	python3 checks/report/clock_report.py --layout $(LAYOUT_DIR) --clock-log $(HANDOFF_CLOCK_CASE) \
	  --copies-log $(HANDOFF_CLOCK_CASE) --structure $(HANDOFF_CLOCK_CASE) --picture clock_structure.png \
	  --out $(HANDOFF_TEST)/clock_report.rst > $(HANDOFF_TEST).log 2>&1 && status=0 || status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'has no closing line' $(HANDOFF_TEST).log && [ ! -e $(HANDOFF_TEST)/clock_report.rst ]; then \
	  echo "PASS handoff-test: $(HANDOFF_CLOCK_CASE) rejected"; \
	else \
	  echo "FAIL handoff-test: $(HANDOFF_CLOCK_CASE) not rejected"; tail -3 $(HANDOFF_TEST).log; failed=1; \
	fi; \
	exit $$failed
