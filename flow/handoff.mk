HANDOFF_BUILD ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_SDC_BUILD := $(VIEWS_BUILD)/modes

.PHONY: handoff check-abstract check-abstract-fault $(addprefix handoff-sdc-,$(HANDOFF_MODES))

# HAND-OFF
# Every view that chip integration takes, in one folder with its checksums. The macro's stages
# run first, then the views, the pair's layout and the check of the abstract.
handoff:
	$(MAKE) gds
	$(MAKE) views $(addprefix handoff-sdc-,$(HANDOFF_MODES)) check-abstract
	$(MAKE) pair-gds
	rm -rf $(HANDOFF_BUILD) && mkdir -p $(HANDOFF_BUILD)
	cp $(FLOW_BUILD)/final/$(FLOW_TOP).gds $(VIEWS_BUILD)/$(FLOW_TOP).lef $(VIEWS_BUILD)/$(FLOW_TOP).v $(HANDOFF_BUILD)/
	cp $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(FLOW_TOP)_$(corner).lib $(VIEWS_BUILD)/$(FLOW_TOP)_$(corner).spef) \
	    $(HANDOFF_BUILD)/
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_BUILD)/$(FLOW_TOP)_$(mode).sdc) $(HANDOFF_BUILD)/
	cp $(PAIR_BUILD)/final/$(PAIR_TOP).gds $(HANDOFF_BUILD)/
	cd $(HANDOFF_BUILD) && sha256sum * > SHA256SUMS
	@cat $(HANDOFF_BUILD)/SHA256SUMS

# Constraints of each mode, resolved on the routed macro
$(addprefix handoff-sdc-,$(HANDOFF_MODES)): handoff-sdc-%: $(VIEWS_BUILD)/$(FLOW_TOP)_slow.spef
	@mkdir -p $(HANDOFF_SDC_BUILD)
	$(call timing_run,flow/mode_sdc.tcl,$(HANDOFF_SDC_BUILD)/$*.log,STAGE_IN=$(VIEWS_DATABASE) STAGE_SPEF=$< \
	    STAGE_SDC=constraints/$(FLOW_TOP)_$*.sdc STAGE_OUT=$(HANDOFF_SDC_BUILD)/$(FLOW_TOP)_$*.sdc,1)

# ABSTRACT
# Pins on their planned sides and layers, chain pins at equal heights west and east, supply pins
# on TopMetal1, blockages over the macro and TopMetal2 left free. Every 1.x release must also keep
# the die size and every pin of release 1.0, so that a chip built on the 1.0 abstract takes it.
ABSTRACT_PINS := tests/abstract/release_1_0_pins.txt

check-abstract: $(VIEWS_BUILD)/$(FLOW_TOP).lef
	python3 scripts/check_abstract.py --lef $< --final $(FLOW_BUILD)/final/$(FLOW_TOP).def \
	    --pins-reference $(ABSTRACT_PINS)

# The check's own tests: a copy with one east pin moved by a track must fail against the layout,
# and against release 1.0's pins with that one failure alone.
check-abstract-fault: $(VIEWS_BUILD)/$(FLOW_TOP).lef
	status=0; python3 scripts/check_abstract.py --lef $< --final $(FLOW_BUILD)/final/$(FLOW_TOP).def \
	    --move 'epoch_out[5]' 0.42 || status=$$?; \
	test $$status -eq 1 && echo "the moved pin was caught"
	status=0; report=$$(python3 scripts/check_abstract.py --lef $< --pins-reference $(ABSTRACT_PINS) \
	    --move 'epoch_out[5]' 0.42) || status=$$?; \
	printf '%s\n' "$$report"; \
	test $$status -eq 1 && printf '%s\n' "$$report" | grep -q "^FAIL pins at .*epoch_out\[5\] by (0, 0.42)" \
	    && printf '%s\n' "$$report" | grep -q ' 1 failed$$' && echo "the moved pin was caught against release 1.0"
