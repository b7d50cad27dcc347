# ============================================================================
# mutant_eq.mk : eqcheck of surviving lane mutants against the original
# ============================================================================

MUTANT_EQ_BUILD     ?= $(BUILD)/mutant_eq
MUTANT_EQ_NUMBERS   ?= 17
MUTANT_EQ_WALL      ?= 600
MUTANT_EQ_SURVIVORS := checks/mutants/survivors.toml
MUTANT_EQ_CASE      := tests/cases/mutant_start_event_inverted.toml
MUTANT_EQ_JOB       := tools/mutant_eq/job.yaml
MUTANT_EQ_LIBERTY    = $(SLOW_LIBERTY) $(MACRO_LIBERTY)

.PHONY: mutant-equivalence mutant-equivalence-test

# ----------------------------------------------------------------------------
# Reference of the original partition
# ----------------------------------------------------------------------------

$(MUTANT_EQ_BUILD)/golden/ref.v: FORCE
	@mkdir -p $(@D)
	@gatesyn ref --threads $(THREADS) --top fea_lane $(addprefix --lib ,$(MUTANT_EQ_LIBERTY)) \
	  --findings $(@D)/findings.txt -o $@ $(LANE_RTL) > $(@D)/ref.log 2>&1 \
	  || { tail -20 $(@D)/ref.log; exit 1; }

# ----------------------------------------------------------------------------
# One mutant: $(call mutant_eq_run,SURVIVORS,NUMBER,FOLDER)
# ----------------------------------------------------------------------------

# The mutant's modules end in _mutant. The folder's verdict file holds the
# exit code of eqcheck and its run time in seconds. The checker refuses
# paths through links, so it runs in the real folder with its inputs in in/.
define mutant_eq_run
	@rm -rf $(3) && mkdir -p $(3)/in $(3)/synth
	@python3 checks/mutants/twin.py --survivors $(1) --number $(2) --out $(3)/source > $(3)/twin.log
	@$(SYNTH_ENV) $(SYNTH) fea_lane_mutant $(3)/synth constraints/fea_lane_func.sdc - \
	  $(addprefix $(3)/source/mutant/,$(LANE_RTL)) > $(3)/synth.log 2>&1 \
	  || { tail -20 $(3)/synth.log; exit 1; }
	@cp $(MUTANT_EQ_BUILD)/golden/ref.v $(MUTANT_EQ_BUILD)/golden/ref.v.boxes $(3)/in/
	@cp $(3)/synth/netlist.v $(3)/in/netlist.v
	@cp -r $(3)/synth/stages $(3)/in/stages
	@sed -e "s|@LIBERTY@|$(call yaml_list,$(MUTANT_EQ_LIBERTY))|" \
	    -e "s|@WALL@|$(MUTANT_EQ_WALL)|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    $(MUTANT_EQ_JOB) > $(3)/job.yaml
	@cd "$$(readlink -f $(3))" && start=$$(date +%s) \
	  && { eqcheck --config job.yaml > equiv.out 2>&1 && status=0 || status=$$?; } \
	  && echo "$$status $$(( $$(date +%s) - start ))" > verdict.next && mv verdict.next verdict
endef

$(MUTANT_EQ_BUILD)/mutant_%/verdict: $(MUTANT_EQ_BUILD)/golden/ref.v FORCE
	$(call mutant_eq_run,$(MUTANT_EQ_SURVIVORS),$*,$(@D))

$(MUTANT_EQ_BUILD)/case/verdict: $(MUTANT_EQ_BUILD)/golden/ref.v FORCE
	$(call mutant_eq_run,$(MUTANT_EQ_CASE),900,$(@D))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Only exit code 0 is a proof. A difference, no answer or a refusal fails.
mutant-equivalence: $(foreach number,$(MUTANT_EQ_NUMBERS),$(MUTANT_EQ_BUILD)/mutant_$(number)/verdict)
	@failed=0; \
	for number in $(MUTANT_EQ_NUMBERS); do \
	  folder=$(MUTANT_EQ_BUILD)/mutant_$$number; \
	  read status seconds < $$folder/verdict; \
	  if [ "$$status" = 0 ]; then result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result mutant $$number: eqcheck exit $$status after $$seconds s ($$folder/equiv.out)"; \
	  grep -ho "Verdict: .*" $$folder/equiv.out || tail -5 $$folder/equiv.out; \
	done; \
	echo "mutant-equivalence: $$(( $(words $(MUTANT_EQ_NUMBERS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The job must find the difference of a mutant that changes the lane
mutant-equivalence-test: $(MUTANT_EQ_BUILD)/case/verdict
	@read status seconds < $(MUTANT_EQ_BUILD)/case/verdict; \
	grep -h "Found difference\|Verdict: " $(MUTANT_EQ_BUILD)/case/equiv.out || true; \
	if [ "$$status" = 1 ]; then \
	  echo "PASS mutant-equivalence-test: bad input rejected (exit 1 after $$seconds s)"; \
	else echo "FAIL mutant-equivalence-test: exit $$status, 1 expected"; exit 1; fi
