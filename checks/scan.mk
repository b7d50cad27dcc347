# ============================================================================
# scan.mk : scan shift simulation and scan_en tree checks
# ============================================================================

SCAN_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS       := $(LAYOUT_DIR)/scan_cells/cells.v
SCAN_BENCH       := checks/scan/scan_shift_tb.sv
SCAN_FLOPS       := python3 checks/scan/scan_flops.py --root scan_shift_tb.dut
SCAN_LANE_FILES  := $(SCAN_BENCH) $(SCAN_CELLS) models/fakeregfile_128x64.v
SCAN_TOP_FILES   := $(SCAN_LANE_FILES) models/fakeram_256x128.v
BAD_SCAN_LINK    := tests/cases/scan_si_tied.sed
BAD_SCAN_ENABLE  := tests/cases/scan_enable_flat.tcl
BAD_SCAN_SE      := tests/cases/scan_se_low.sed
BAD_SCAN_CLOCK   := tests/cases/scan_clock_cut.sed
BAD_SCAN_COUNT   := tests/cases/scan_flop_off_chain.sed

.PHONY: scan-shift-lane scan-shift-top scan-shift-test scan-shift-link-test scan-shift-enable-test \
        scan-shift-clock-test scan-shift-count-test scan-enable-lane scan-enable-top scan-enable-test

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(SCAN_CELLS): checks/scan/cell_models.py
	@mkdir -p $(@D)
	python3 checks/scan/cell_models.py $(SCAN_CELL_MODELS) $@

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

# scan_shift LOG CHAINS DEFINES FILES TOP NETLISTS
# A run passes only on its own closing line with no failed chain, and
# without an error from the scan enable assertion.
define scan_shift
	@mkdir -p $(dir $(1))
	@$(SCAN_FLOPS) --top $(5) --output $(dir $(1))flops.sv $(6)
	@echo "scan shift: $(2) -> $(1)"
	@$(call simulate_netlist,scan_shift_tb,$(3),$(dir $(1))flops.sv $(4) $(6)) +chains=$(2) > $(1) 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^chain |^scan enable: [0-9]+ scan flops|^scan shift: [0-9]+ passed' $(1) || true; \
	  if [ $$status -ne 0 ] || ! grep -qE '^scan shift: [0-9]+ passed, 0 failed$$' $(1); then \
	    tail -5 $(1); exit 1; \
	  fi
endef

# The routed netlists, with the tree and repair buffers on the chains
scan-shift-lane: $(LANE_DIR)/6_final.def $(SCAN_CELLS)
	$(call scan_shift,$(LANE_DIR)/scan/shift.log,$(LANE_DIR)/scan_chains.txt,, \
	  $(SCAN_LANE_FILES),fea_lane,$(LANE_DIR)/6_final.v)

scan-shift-top: $(TOP_DIR)/6_final.def $(LANE_DIR)/6_final.def $(SCAN_CELLS)
	$(call scan_shift,$(TOP_DIR)/scan/shift.log,$(TOP_DIR)/scan_chains.txt,SCAN_TOP, \
	  $(SCAN_TOP_FILES),milarite_fea,$(LANE_DIR)/6_final.v $(TOP_DIR)/6_final.v)

scan-shift-test: scan-shift-link-test scan-shift-enable-test scan-shift-clock-test scan-shift-count-test

# The shift must fail on a netlist with one link cut, and on that link alone
scan-shift-link-test: $(LANE_DIR)/2_place.odb $(SCAN_CELLS)
	@mkdir -p $(LANE_DIR)/scan
	sed -f $(BAD_SCAN_LINK) $(LANE_DIR)/2_place.v > $(LANE_DIR)/scan/broken.v
	@if cmp -s $(LANE_DIR)/2_place.v $(LANE_DIR)/scan/broken.v; then \
	  echo "scan shift: $(BAD_SCAN_LINK) changed nothing"; exit 1; fi
	@$(SCAN_FLOPS) --top fea_lane --output $(LANE_DIR)/scan/broken_flops.sv $(LANE_DIR)/scan/broken.v
	@$(call simulate_netlist,scan_shift_tb,,$(LANE_DIR)/scan/broken_flops.sv $(SCAN_LANE_FILES) $(LANE_DIR)/scan/broken.v) \
	  +chains=$(LANE_DIR)/scan_chains.txt > $(LANE_DIR)/scan/broken.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E 'does not shift|^scan shift: [0-9]+ passed' $(LANE_DIR)/scan/broken.log || true; \
	  if [ $$status -ne 0 ] && grep -qE '^scan shift: [0-9]+ passed, 1 failed$$' $(LANE_DIR)/scan/broken.log; then \
	    echo "scan shift: bad input $(BAD_SCAN_LINK) detected"; \
	  else \
	    echo "scan shift: bad input $(BAD_SCAN_LINK) NOT detected"; exit 1; \
	  fi

# The enable assertion must fail on a netlist where one scan flop has SE low
scan-shift-enable-test: $(LANE_DIR)/2_place.odb $(SCAN_CELLS)
	@mkdir -p $(LANE_DIR)/scan
	sed -f $(BAD_SCAN_SE) $(LANE_DIR)/2_place.v > $(LANE_DIR)/scan/se_low.v
	@if cmp -s $(LANE_DIR)/2_place.v $(LANE_DIR)/scan/se_low.v; then \
	  echo "scan shift: $(BAD_SCAN_SE) changed nothing"; exit 1; fi
	@$(SCAN_FLOPS) --top fea_lane --output $(LANE_DIR)/scan/se_low_flops.sv $(LANE_DIR)/scan/se_low.v
	@$(call simulate_netlist,scan_shift_tb,,$(LANE_DIR)/scan/se_low_flops.sv $(SCAN_LANE_FILES) $(LANE_DIR)/scan/se_low.v) \
	  +chains=$(LANE_DIR)/scan_chains.txt > $(LANE_DIR)/scan/se_low.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^scan enable: ' $(LANE_DIR)/scan/se_low.log || true; \
	  if [ $$status -ne 0 ] && grep -qE '^scan enable: .* sees SE = 0' $(LANE_DIR)/scan/se_low.log \
	     && grep -q 'SE is not high at every scan flop' $(LANE_DIR)/scan/se_low.log; then \
	    echo "scan enable: bad input $(BAD_SCAN_SE) detected"; \
	  else \
	    echo "scan enable: bad input $(BAD_SCAN_SE) NOT detected"; exit 1; \
	  fi

# The clock count must fail on a netlist where one scan flop gets no clock
scan-shift-clock-test: $(LANE_DIR)/2_place.odb $(SCAN_CELLS)
	@mkdir -p $(LANE_DIR)/scan
	sed -f $(BAD_SCAN_CLOCK) $(LANE_DIR)/2_place.v > $(LANE_DIR)/scan/clock_cut.v
	@if cmp -s $(LANE_DIR)/2_place.v $(LANE_DIR)/scan/clock_cut.v; then \
	  echo "scan shift: $(BAD_SCAN_CLOCK) changed nothing"; exit 1; fi
	@$(SCAN_FLOPS) --top fea_lane --output $(LANE_DIR)/scan/clock_cut_flops.sv $(LANE_DIR)/scan/clock_cut.v
	@$(call simulate_netlist,scan_shift_tb,,$(LANE_DIR)/scan/clock_cut_flops.sv $(SCAN_LANE_FILES) $(LANE_DIR)/scan/clock_cut.v) \
	  +chains=$(LANE_DIR)/scan_chains.txt > $(LANE_DIR)/scan/clock_cut.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E '^scan enable: ' $(LANE_DIR)/scan/clock_cut.log || true; \
	  if [ $$status -ne 0 ] && grep -qE '^scan enable: clock 0 reached [0-9]+ of [0-9]+ scan flops' $(LANE_DIR)/scan/clock_cut.log \
	     && grep -q 'SE is not high at every scan flop' $(LANE_DIR)/scan/clock_cut.log; then \
	    echo "scan enable: bad input $(BAD_SCAN_CLOCK) detected"; \
	  else \
	    echo "scan enable: bad input $(BAD_SCAN_CLOCK) NOT detected"; exit 1; \
	  fi

# The flop count must fail on a netlist with a scan flop that no chain lists
scan-shift-count-test: $(LANE_DIR)/2_place.odb $(SCAN_CELLS)
	@mkdir -p $(LANE_DIR)/scan
	sed -f $(BAD_SCAN_COUNT) $(LANE_DIR)/2_place.v > $(LANE_DIR)/scan/off_chain.v
	@if cmp -s $(LANE_DIR)/2_place.v $(LANE_DIR)/scan/off_chain.v; then \
	  echo "scan shift: $(BAD_SCAN_COUNT) changed nothing"; exit 1; fi
	@$(SCAN_FLOPS) --top fea_lane --output $(LANE_DIR)/scan/off_chain_flops.sv $(LANE_DIR)/scan/off_chain.v
	@$(call simulate_netlist,scan_shift_tb,,$(LANE_DIR)/scan/off_chain_flops.sv $(SCAN_LANE_FILES) $(LANE_DIR)/scan/off_chain.v) \
	  +chains=$(LANE_DIR)/scan_chains.txt > $(LANE_DIR)/scan/off_chain.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -E 'scan flops in the netlist' $(LANE_DIR)/scan/off_chain.log || true; \
	  if [ $$status -ne 0 ] && grep -qE 'scan enable: [0-9]+ scan flops in the netlist, [0-9]+ on the chains' $(LANE_DIR)/scan/off_chain.log; then \
	    echo "scan enable: bad input $(BAD_SCAN_COUNT) detected"; \
	  else \
	    echo "scan enable: bad input $(BAD_SCAN_COUNT) NOT detected"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# scan_enable DESIGN DIR LOG [CASE]
define scan_enable
	@mkdir -p $(2)/scan
	@DESIGN=$(1) LAYOUT_BUILD=$(LAYOUT_DIR) DB=$(2)/2_place.odb CASE=$(4) \
	  $(PNR) -exit -no_init checks/scan/scan_enable.tcl > $(2)/scan/$(3).log 2>&1
endef

scan-enable-lane: $(LANE_DIR)/2_place.odb
	@$(call scan_enable,fea_lane,$(LANE_DIR),enable) \
	  && status=0 || status=$$?; grep -E '^(PASS|FAIL)|Error' $(LANE_DIR)/scan/enable.log; exit $$status

scan-enable-top: $(TOP_DIR)/2_place.odb
	@$(call scan_enable,milarite_fea,$(TOP_DIR),enable) \
	  && status=0 || status=$$?; grep -E '^(PASS|FAIL)|Error' $(TOP_DIR)/scan/enable.log; exit $$status

scan-enable-test: $(LANE_DIR)/2_place.odb
	@$(call scan_enable,fea_lane,$(LANE_DIR),bad_enable,$(BAD_SCAN_ENABLE)) \
	  && status=0 || status=$$?; grep '^FAIL' $(LANE_DIR)/scan/bad_enable.log || true; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL scan_enable_tree' $(LANE_DIR)/scan/bad_enable.log; then \
	    echo "scan_en check: bad input $(BAD_SCAN_ENABLE) detected"; \
	  else \
	    echo "scan_en check: bad input $(BAD_SCAN_ENABLE) NOT detected"; exit 1; \
	  fi
