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
# on TopMetal1, blockages over the macro and TopMetal2 left free.
check-abstract: $(VIEWS_BUILD)/$(FLOW_TOP).lef
	python3 scripts/check_abstract.py --lef $< --final $(FLOW_BUILD)/final/$(FLOW_TOP).def

# The check's own test: a copy with one east pin moved by a track must fail.
check-abstract-fault: $(VIEWS_BUILD)/$(FLOW_TOP).lef
	status=0; python3 scripts/check_abstract.py --lef $< --final $(FLOW_BUILD)/final/$(FLOW_TOP).def \
	    --move 'epoch_out[5]' 0.42 || status=$$?; \
	test $$status -eq 1 && echo "the moved pin was caught"
