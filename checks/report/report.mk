# ============================================================================
# report.mk : run documents generated from a layout's own outputs
# ============================================================================

# The root Makefile includes this file after flow/layout.mk, checks/flat.mk
# and checks/own.mk, whose folders and commands it reads.
DOC_BUILD      ?= $(LAYOUT_DIR)/report
RUN            ?=
REPORT_CORNERS := SS FF
RUNS_RECORD    ?=

# These targets read a layout and never build one. A DEF, a view and the
# GDS have rules that would take a layout stage up again when the flow has
# changed since the layout was made, so the rules below name only files
# that no rule writes (netlists and parasitics) and test the rest in their
# recipes.
REPORT_LAYOUT := $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef

.PHONY: clock-report-doc clock-structure clock-copies region-enables idle-ratio-doc runs-row report-files

# require_files FILES: fail on the first missing or empty file
require_files = for file in $(1); do test -s $$file || { echo "FAIL $@: $$file is missing or empty"; exit 1; }; done

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Insertion of each partition copy and skew of the paths that cross the
# partition boundary, in a flat session of their own
$(DOC_BUILD)/clock_copies_%.log: $(REPORT_LAYOUT) checks/report/clock_copies.tcl checks/flat/load.tcl
	@mkdir -p $(@D)
	@echo "clock copies: $* -> $@"
	@CORNER=$* TOP_SDC=constraints/milarite_fea_func.sdc $(FLAT_ENV) \
	  $(PNR) -threads $(THREADS) -exit -no_init checks/report/clock_copies.tcl > $@.part 2>&1 \
	  && grep -q '^clock copies: done' $@.part || { tail -5 $@.part; echo "FAIL clock-copies at $*"; exit 1; }
	@mv $@.part $@

clock-copies: $(foreach corner,$(REPORT_CORNERS),$(DOC_BUILD)/clock_copies_$(corner).log)

# Each top clock gate with its enable register, their distance, the gates
# between them and the enable's setup slack at SS
region-enables: $(TOP_DIR)/6_final.spef checks/report/region_enables.tcl
	@mkdir -p $(DOC_BUILD)
	@CORNER=SS LAYOUT=$(TOP_DIR) LAYOUT_BUILD=$(LAYOUT_DIR) SDC=constraints/milarite_fea_func.sdc \
	  $(PNR) -threads $(THREADS) -exit -no_init checks/report/region_enables.tcl > $(DOC_BUILD)/region_enables.log 2>&1 \
	  || { tail -5 $(DOC_BUILD)/region_enables.log; echo "FAIL region-enables"; exit 1; }
	@sed -n '/^gate /,/^region enables:/p' $(DOC_BUILD)/region_enables.log

# Coordinates from both DEFs, then the picture of the top with its marks
STRUCTURE_LEF := $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeregfile_128x64.lef $(LANE_DIR)/views/fea_lane.lef

$(DOC_BUILD)/clock_structure.txt $(DOC_BUILD)/clock_marks.tcl &: $(REPORT_LAYOUT) checks/report/clock_structure.py
	@$(call require_files,$(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.def $(STRUCTURE_LEF))
	@mkdir -p $(@D)
	@echo "clock structure: coordinates -> $(DOC_BUILD)/clock_structure.txt"
	@python3 checks/report/clock_structure.py --top-def $(TOP_DIR)/6_final.def --lane-def $(LANE_DIR)/6_final.def \
	  --lef $(STRUCTURE_LEF) --table $(DOC_BUILD)/clock_structure.txt --marks $(DOC_BUILD)/clock_marks.tcl \
	  > $(DOC_BUILD)/clock_structure.log || { tail -3 $(DOC_BUILD)/clock_structure.log; exit 1; }

# The viewer draws marks only with its window, which runs off screen here
$(DOC_BUILD)/clock_structure.png: $(DOC_BUILD)/clock_marks.tcl checks/report/clock_picture.tcl
	@echo "clock structure: picture -> $@"
	@DESIGN=milarite_fea LAYOUT_BUILD=$(LAYOUT_DIR) DEF=$(TOP_DIR)/6_final.def MARKS=$< PNG=$@.full.png \
	  RESOLUTION=0.45 QT_QPA_PLATFORM=offscreen timeout 900 $(VIEWER) -gui -no_init checks/report/clock_picture.tcl \
	  > $(DOC_BUILD)/clock_picture.log 2>&1 && test -s $@.full.png \
	  || { grep -E '^FAIL|ERROR' $(DOC_BUILD)/clock_picture.log | tail -3; echo "FAIL clock-structure: no picture"; exit 1; }
	@convert $@.full.png -colors 64 $@
	@rm -f $@.full.png

clock-structure: $(DOC_BUILD)/clock_structure.png $(DOC_BUILD)/clock_structure.txt
	@cat $(DOC_BUILD)/clock_structure.txt

# The clock report's own logs come from make clock-report on the same layout
$(FLAT_DIR)/clock_%.log:
	@echo "FAIL clock report: $@ is missing; make clock-report writes it from the same layout"; exit 1

CLOCK_DOC_INPUTS := $(foreach corner,$(REPORT_CORNERS),$(FLAT_DIR)/clock_$(corner).log $(DOC_BUILD)/clock_copies_$(corner).log) \
  $(DOC_BUILD)/clock_structure.txt $(DOC_BUILD)/clock_structure.png checks/report/clock_report.py

$(DOC_BUILD)/clock_report.rst: $(CLOCK_DOC_INPUTS) FORCE
	@python3 checks/report/clock_report.py --layout $(LAYOUT_DIR) --run "$(RUN)" \
	  --clock-log $(foreach corner,$(REPORT_CORNERS),$(FLAT_DIR)/clock_$(corner).log) \
	  --copies-log $(foreach corner,$(REPORT_CORNERS),$(DOC_BUILD)/clock_copies_$(corner).log) \
	  --structure $(DOC_BUILD)/clock_structure.txt --picture clock_structure.png --out $@

report-files: $(DOC_BUILD)/clock_report.rst $(DOC_BUILD)/clock_structure.png $(DOC_BUILD)/clock_structure.txt

clock-report-doc: report-files
	cp $(DOC_BUILD)/clock_report.rst runs/clock_report.rst
	cp $(DOC_BUILD)/clock_structure.png runs/clock_structure.png

# ----------------------------------------------------------------------------
# Idle ratio
# ----------------------------------------------------------------------------

# The outputs of make idle-ratio, which must have read this layout
idle-ratio-doc:
	@$(call require_files,$(POWER_DIR)/$(LANE_LEVEL).txt $(POWER_DIR)/$(TOP_LEVEL).txt \
	  $(POWER_DIR)/workload.log $(POWER_DIR)/idle.log $(POWER_DIR)/workload.f)
	@mkdir -p $(DOC_BUILD)
	@python3 checks/report/idle_ratio_doc.py --layout $(LAYOUT_DIR) --run "$(RUN)" --power-dir $(POWER_DIR) \
	  --limit $(POWER_LIMIT) --out $(DOC_BUILD)/idle_ratio.rst
	cp $(DOC_BUILD)/idle_ratio.rst runs/idle_ratio.rst

# ----------------------------------------------------------------------------
# Run table
# ----------------------------------------------------------------------------

# make runs-row RUN=route_06 RUNS_RECORD=route_06_name.rst, with
# RUNS_SIGNOFF=build/signoff where a sign-off has read these layouts
RUNS_SIGNOFF ?=

runs-row:
	@test -n "$(RUN)" || { echo "FAIL runs-row: RUN names the run, e.g. RUN=route_06"; exit 1; }
	python3 checks/report/runs_row.py --run $(RUN) --layout $(LAYOUT_DIR) --record "$(RUNS_RECORD)" \
	  $(if $(RUNS_SIGNOFF),--signoff $(RUNS_SIGNOFF))
