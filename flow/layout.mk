# ============================================================================
# layout.mk : floorplan, scan swap, placement and views of both levels
# ============================================================================

# The root Makefile includes this file after the tool settings in tools/,
# which name the place-and-route and picture commands.
PNR        ?= openroad
VIEWER     ?= openroad
THREADS    ?= 4
SYNTH_DIR  ?= build/synth
LAYOUT_DIR ?= build/layout

LANE_DIR     := $(LAYOUT_DIR)/fea_lane
TOP_DIR      := $(LAYOUT_DIR)/milarite_fea
LANE_NETLIST ?= $(SYNTH_DIR)/fea_lane/netlist.v
TOP_NETLIST  ?= $(SYNTH_DIR)/milarite_fea/netlist.v
LANE_SDC     ?= constraints/fea_lane_func.sdc
TOP_SDC      ?= constraints/milarite_fea_func.sdc
SDC_FILES    := $(wildcard constraints/*.sdc)
CORNERS      := SS TT FF
REPAIR_CORNERS := SS FF
CELL_GDS     := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
EMPTY_CELLS  := fakeregfile_128x64 fakeram_256x128
PIN_ORDER    := pins/milarite_fea.pins

LANE_VIEWS := $(LANE_DIR)/views/fea_lane.lef $(foreach corner,$(CORNERS),$(LANE_DIR)/views/fea_lane_$(corner).lib)

.PHONY: place-lane place-top layout-lane layout-top pin-order check-pin-order check-floorplan row-ends \
        check-floorplan-lane check-floorplan-top check-floorplan-test check-supply-test FORCE

place-lane: $(LANE_DIR)/2_place.odb $(LANE_DIR)/2_place.png
place-top:  $(TOP_DIR)/2_place.odb $(TOP_DIR)/2_place.png check-floorplan-top
layout-lane: $(LANE_DIR)/6_final.gds $(LANE_VIEWS) $(LANE_DIR)/6_final.png
layout-top:  $(TOP_DIR)/6_final.gds $(TOP_DIR)/6_final.png

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates. Its stamp holds the hashes of its inputs and is rewritten only when
# they differ, so a fresh checkout of the same files rebuilds nothing that
# is already in build/, and a new machine rebuilds everything.
define layout_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# layout_stage DESIGN DIR NETLIST SDC SCRIPT LOG [ENV]
define layout_stage
	@mkdir -p $(2)/logs
	@echo "$(1): $(basename $(notdir $(5))) -> $(2)/logs/$(6).log"
	@DESIGN=$(1) NETLIST=$(3) SDC=$(4) OUT=$(2) LAYOUT_BUILD=$(LAYOUT_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(7) \
	  $(PNR) -threads $(THREADS) -exit -no_init $(5) > $(2)/logs/$(6).log 2>&1 \
	  || { tail -20 $(2)/logs/$(6).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# layout_level DESIGN DIR NETLIST SDC EXTRA_FLOORPLAN_INPUTS BLOCK_GDS BLOCK_LEF
define layout_level

$(2)/1_floorplan.stamp: $(3) $(5) FORCE
	$$(call layout_stamp,$(3) $(SDC_FILES) $(5) flow/floorplan.tcl flow/gates.tcl flow/kit.tcl flow/$(1).tcl \
	  flow/rc_$(1).tcl flow/macros_$(1).tcl flow/pins_$(1).tcl flow/grid_$(1).tcl)

$(2)/1_floorplan.odb: $(2)/1_floorplan.stamp
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/floorplan.tcl,1_floorplan)

$(2)/1_scan.stamp: $(2)/1_floorplan.stamp FORCE
	$$(call layout_stamp,$(2)/1_floorplan.stamp flow/scan_swap.tcl flow/synchronizers.tcl)

$(2)/1_scan.odb: $(2)/1_scan.stamp | $(2)/1_floorplan.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/scan_swap.tcl,1_scan)

$(2)/2_place.stamp: $(2)/1_scan.stamp FORCE
	$$(call layout_stamp,$(2)/1_scan.stamp flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl)

$(2)/2_place.odb: $(2)/2_place.stamp | $(2)/1_scan.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/place.tcl,2_place)

# The chain report is written by the placement stage
$(2)/scan_chains.txt: $(2)/2_place.odb ;

$(2)/3_cts.stamp: $(2)/2_place.stamp FORCE
	$$(call layout_stamp,$(2)/2_place.stamp flow/cts.tcl flow/planned_tree.tcl $(wildcard flow/trunk_$(1).tcl) $(wildcard flow/tree_$(1).tcl) $(LAYOUT_HOOKS)/timing_aim.tcl)

$(2)/3_cts.odb: $(2)/3_cts.stamp | $(2)/2_place.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/cts.tcl,3_cts,CORNERS="$(REPAIR_CORNERS)")

$(2)/5_route.stamp: $(2)/3_cts.stamp FORCE
	$$(call layout_stamp,$(2)/3_cts.stamp flow/route.tcl $(wildcard flow/balance_$(1).tcl) $(LAYOUT_HOOKS)/routed_repair.tcl)

$(2)/5_route.odb: $(2)/5_route.stamp | $(2)/3_cts.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/route.tcl,5_route,CORNERS="$(REPAIR_CORNERS)")

$(2)/5_shift.stamp: $(2)/5_route.stamp FORCE
	$$(call layout_stamp,$(2)/5_route.stamp flow/shift.tcl constraints/$(1)_shift.sdc)

$(2)/5_shift.odb: $(2)/5_shift.stamp | $(2)/5_route.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/shift.tcl,5_shift,CORNERS="$(REPAIR_CORNERS)")

$(2)/5_recover.stamp: $(2)/5_shift.stamp FORCE
	$$(call layout_stamp,$(2)/5_shift.stamp flow/recover_vt.tcl)

$(2)/5_recover.odb: $(2)/5_recover.stamp | $(2)/5_shift.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/recover_vt.tcl,5_recover,CORNERS="$(REPAIR_CORNERS)")

$(2)/6_final.stamp: $(2)/5_recover.stamp FORCE
	$$(call layout_stamp,$(2)/5_recover.stamp flow/finish.tcl)

$(2)/6_final.def: $(2)/6_final.stamp | $(2)/5_recover.odb
	$$(call layout_stage,$(1),$(2),$(3),$(4),flow/finish.tcl,6_final,CORNERS="$(REPAIR_CORNERS)")

$(2)/6_gds.stamp: $(2)/6_final.stamp $(6) FORCE
	$$(call layout_stamp,$(2)/6_final.stamp flow/gds_merge.py $(6))

$(2)/6_final.gds: $(2)/6_gds.stamp | $(2)/6_final.def
	@echo "$(1): gds_merge -> $(2)/logs/6_gds.log"
	@LYT=$(KIT)/KLayout/asap7.lyt DEF=$(2)/6_final.def GDS=$$@ \
	  LEFS="$(KIT_LEF) $(7)" CELL_GDS="$(CELL_GDS) $(6)" EMPTY_CELLS="$(EMPTY_CELLS)" \
	  $(KLAYOUT_PYTHON) flow/gds_merge.py > $(2)/logs/6_gds.log 2>&1 || { tail -20 $(2)/logs/6_gds.log; exit 1; }

$(2)/6_final.png: $(2)/6_gds.stamp | $(2)/6_final.def
	@DESIGN=$(1) LAYOUT_BUILD=$(LAYOUT_DIR) DEF=$(2)/6_final.def PNG=$$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init flow/picture.tcl > $(2)/logs/picture_final.log 2>&1 \
	  || { tail -20 $(2)/logs/picture_final.log; exit 1; }

$(2)/picture.stamp: $(2)/2_place.stamp FORCE
	$$(call layout_stamp,$(2)/2_place.stamp flow/picture.tcl flow/checks_$(1).tcl)

$(2)/2_place.png: $(2)/picture.stamp | $(2)/2_place.odb
	@DESIGN=$(1) LAYOUT_BUILD=$(LAYOUT_DIR) DEF=$(2)/2_place.def PNG=$$@ \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init flow/picture.tcl > $(2)/logs/picture.log 2>&1 \
	  || { tail -20 $(2)/logs/picture.log; exit 1; }

endef

$(eval $(call layout_level,fea_lane,$(LANE_DIR),$(LANE_NETLIST),$(LANE_SDC),,,))
$(eval $(call layout_level,milarite_fea,$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(PIN_ORDER) $(LANE_VIEWS) $(LANE_DIR)/scan_chains.txt,$(LANE_DIR)/6_final.gds,$(LANE_DIR)/views/fea_lane.lef))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own; with several corners
# loaded every view would get the slow clock-to-output.
$(LANE_DIR)/views.stamp: $(LANE_DIR)/6_final.stamp FORCE
	$(call layout_stamp,$(LANE_DIR)/6_final.stamp flow/abstract.tcl)

# The LEF comes with the slow view
$(LANE_DIR)/views/fea_lane_SS.lib $(LANE_DIR)/views/fea_lane.lef &: $(LANE_DIR)/views.stamp | $(LANE_DIR)/6_final.def
	$(call layout_stage,fea_lane,$(LANE_DIR),$(LANE_NETLIST),$(LANE_SDC),flow/abstract.tcl,views_SS,CORNER=SS)

$(LANE_DIR)/views/fea_lane_%.lib: $(LANE_DIR)/views.stamp | $(LANE_DIR)/6_final.def
	$(call layout_stage,fea_lane,$(LANE_DIR),$(LANE_NETLIST),$(LANE_SDC),flow/abstract.tcl,views_$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Top views for the hand-off
# ----------------------------------------------------------------------------

TOP_VIEWS     := $(TOP_DIR)/views/milarite_fea.lef $(foreach corner,$(CORNERS),$(TOP_DIR)/views/milarite_fea_$(corner).lib)
TOP_VIEWS_SDC := $(TOP_DIR)/views/milarite_fea_views.sdc

.PHONY: views-top
views-top: $(TOP_VIEWS)

$(TOP_DIR)/views.stamp: $(TOP_DIR)/6_final.stamp FORCE
	$(call layout_stamp,$(TOP_DIR)/6_final.stamp flow/abstract.tcl)

# The top's constraints set the port drivers unconditionally, so the views
# read the final SDC with its set_driving_cell lines taken out.
$(TOP_VIEWS_SDC): $(TOP_DIR)/views.stamp | $(TOP_DIR)/6_final.def
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(TOP_DIR)/6_final.sdc > $@

$(TOP_DIR)/views/milarite_fea_SS.lib $(TOP_DIR)/views/milarite_fea.lef &: $(TOP_VIEWS_SDC)
	$(call layout_stage,milarite_fea,$(TOP_DIR),$(TOP_NETLIST),$(TOP_VIEWS_SDC),flow/abstract.tcl,views_SS,CORNER=SS)

$(TOP_DIR)/views/milarite_fea_%.lib: $(TOP_VIEWS_SDC)
	$(call layout_stage,milarite_fea,$(TOP_DIR),$(TOP_NETLIST),$(TOP_VIEWS_SDC),flow/abstract.tcl,views_$*,CORNER=$*)

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

pin-order:
	tclsh pins/pin_order.tcl $(PIN_ORDER)

check-pin-order:
	@mkdir -p $(TOP_DIR)/check
	@tclsh pins/pin_order.tcl $(TOP_DIR)/check/milarite_fea.pins > /dev/null
	@cmp $(TOP_DIR)/check/milarite_fea.pins $(PIN_ORDER) \
	  || { echo "$(PIN_ORDER) differs from what pins/pin_order.tcl writes"; exit 1; }
	@echo "pin order: $(PIN_ORDER) matches its generator"

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

# layout_check DESIGN DIR STAGE DATABASE
define layout_check
	@mkdir -p $(2)/check
	@DESIGN=$(1) LAYOUT_BUILD=$(LAYOUT_DIR) STAGE=$(3) DB=$(2)/$(4).odb \
	  $(PNR) -exit -no_init flow/check_floorplan.tcl > $(2)/check/$(3).log 2>&1 \
	  && status=0 || status=$$?; grep -E '^(PASS|FAIL)|passed|Error' $(2)/check/$(3).log; exit $$status
endef

# CI holds the partition to its targets; the top is checked as it is placed
check-floorplan: check-pin-order check-floorplan-lane check-floorplan-test check-supply-test

check-floorplan-lane: $(LANE_DIR)/1_floorplan.odb $(LANE_DIR)/2_place.odb
	$(call layout_check,fea_lane,$(LANE_DIR),floorplan,1_floorplan)
	$(call layout_check,fea_lane,$(LANE_DIR),place,2_place)

check-floorplan-top: $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/2_place.odb
	$(call layout_check,milarite_fea,$(TOP_DIR),floorplan,1_floorplan)
	$(call layout_check,milarite_fea,$(TOP_DIR),place,2_place)

# The check must fail on a known bad floorplan, and on the check meant for it
BAD_FLOORPLAN := tests/cases/floorplan_macro_unmirrored.tcl
check-floorplan-test: $(LANE_DIR)/2_place.odb
	@mkdir -p $(LANE_DIR)/check
	@DESIGN=fea_lane LAYOUT_BUILD=$(LAYOUT_DIR) STAGE=place DB=$(LANE_DIR)/2_place.odb CASE=$(BAD_FLOORPLAN) \
	  $(PNR) -exit -no_init flow/check_floorplan.tcl > $(LANE_DIR)/check/bad_floorplan.log 2>&1 \
	  && status=0 || status=$$?; grep '^FAIL' $(LANE_DIR)/check/bad_floorplan.log || true; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL macro_column' $(LANE_DIR)/check/bad_floorplan.log; then \
	    echo "floorplan check: bad input $(BAD_FLOORPLAN) detected"; \
	  else \
	    echo "floorplan check: bad input $(BAD_FLOORPLAN) NOT detected"; exit 1; \
	  fi

# The same for an instance whose supply pin is left off the grid
BAD_SUPPLY := tests/cases/supply_pin_open.tcl
check-supply-test: $(LANE_DIR)/2_place.odb
	@mkdir -p $(LANE_DIR)/check
	@DESIGN=fea_lane LAYOUT_BUILD=$(LAYOUT_DIR) STAGE=place DB=$(LANE_DIR)/2_place.odb CASE=$(BAD_SUPPLY) \
	  $(PNR) -exit -no_init flow/check_floorplan.tcl > $(LANE_DIR)/check/bad_supply.log 2>&1 \
	  && status=0 || status=$$?; grep '^FAIL' $(LANE_DIR)/check/bad_supply.log || true; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL supplies_connected' $(LANE_DIR)/check/bad_supply.log; then \
	    echo "supply check: bad input $(BAD_SUPPLY) detected"; \
	  else \
	    echo "supply check: bad input $(BAD_SUPPLY) NOT detected"; exit 1; \
	  fi

FORCE:

# ----------------------------------------------------------------------------
# Row ends and the straps that feed them (a report, read by hand)
# ----------------------------------------------------------------------------

# Each row end's distance to the nearest M5 strap of each supply, on both
# levels' routed layouts, with the strap pitch of each level
row-ends: $(LANE_DIR)/6_final.def $(TOP_DIR)/6_final.def
	@python3 flow/row_ends.py $(LANE_DIR)/6_final.def M5 2.7
	@python3 flow/row_ends.py $(TOP_DIR)/6_final.def M5 5.4
