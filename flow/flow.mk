FLOW_TOP ?= stap
FLOW_TAPS ?= 2
FLOW_BUILD ?= build/$(FLOW_TOP)
FLOW_SEED ?= 1
FLOW_THREADS := 4
FLOW_SDC := constraints/$(FLOW_TOP)_func.sdc

# RTL files as the design's description lists them, else every file of rtl/ with packages first
FLOW_GRADE := 165
FLOW_DESIGN := designs/$(FLOW_TOP)_$(FLOW_GRADE).json
FLOW_RTL ?= $(or $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(FLOW_DESIGN) 2>/dev/null),$(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv) rtl/stap_pair.sv,$(wildcard rtl/*.sv)))

# Output and chain pass registers get no clock gate of synthesis: the layout clocks them early
# from taps of its own, which a bank gate in front would hold late.
SYNTH_GATE_EXCEPT := out_valid out_blank out_i* out_q* epoch_out* u_config.cfg_out_*

FLOW_SETTINGS := flow/settings.tcl constraints/stap_tree.sdc $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# The pair is synthesized with the macro as a black box, kept by its ports.
PAIR_TOP := stap_pair
PAIR_BUILD ?= build/$(PAIR_TOP)
PAIR_SDC := constraints/$(PAIR_TOP)_func.sdc
PAIR_BLACKBOX := $(FLOW_TOP)
PAIR_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/$(PAIR_TOP)_$(FLOW_GRADE).json)

.PHONY: synth synth-units synth-pair equiv equiv-place equiv-final floorplan place check-floorplan pictures flow-clean FORCE
FORCE:

# A stage reruns only when the content of its inputs changes. Each keeps a stamp of its
# inputs' checksums, which is rewritten only when it differs, so its date moves only then.
# $(call flow_stamp,FILES,WORDS)
define flow_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); printf '%s\n' $(2); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs of $(@D) changed"; fi
endef

# $(call flow_list,FILES)
define flow_list
	@mkdir -p $(@D)
	@new=$@.$$$$; printf '%s\n' $(1) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
synth: $(FLOW_BUILD)/synth/$(FLOW_TOP).v

$(FLOW_BUILD)/synth/files.f: FORCE
	$(call flow_list,$(FLOW_RTL))

synth_inputs := $(FLOW_BUILD)/synth/files.f $(FLOW_RTL) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
$(FLOW_BUILD)/synth/inputs.sha256: $(synth_inputs) FORCE
	$(call flow_stamp,$(synth_inputs),taps=$(FLOW_TAPS) threads=$(FLOW_THREADS) gate_except="$(SYNTH_GATE_EXCEPT)" $(TOOL_VERSIONS))

$(FLOW_BUILD)/synth/$(FLOW_TOP).v: $(FLOW_BUILD)/synth/inputs.sha256
	$(call synth_run,$(FLOW_BUILD)/synth,$(FLOW_TOP),$(FLOW_BUILD)/synth/files.f,$(FLOW_SDC),$(FLOW_TAPS))

# Synthesis of the pair
synth-pair: $(PAIR_BUILD)/synth/$(PAIR_TOP).v

$(PAIR_BUILD)/synth/files.f: FORCE
	$(call flow_list,$(PAIR_RTL))

pair_synth_inputs := $(PAIR_BUILD)/synth/files.f $(PAIR_RTL) $(PAIR_SDC) tools/synth.tcl tools/tools.mk
$(PAIR_BUILD)/synth/inputs.sha256: $(pair_synth_inputs) FORCE
	$(call flow_stamp,$(pair_synth_inputs),black_box=$(PAIR_BLACKBOX) threads=$(FLOW_THREADS) $(TOOL_VERSIONS))

$(PAIR_BUILD)/synth/$(PAIR_TOP).v: $(PAIR_BUILD)/synth/inputs.sha256
	$(call synth_run,$(PAIR_BUILD)/synth,$(PAIR_TOP),$(PAIR_BUILD)/synth/files.f,$(PAIR_SDC),,$(PAIR_BLACKBOX))

# SIZE BY UNIT
# A second synthesis that keeps every module, for the size table only
synth-units: $(FLOW_BUILD)/units/units.rst

$(FLOW_BUILD)/units/units.rst: $(FLOW_BUILD)/synth/inputs.sha256 scripts/unit_table.py
	@mkdir -p $(@D)
	$(call synth_units_run,$(@D),$(FLOW_TOP),$(FLOW_BUILD)/synth/files.f,$(FLOW_SDC),$(FLOW_TAPS))
	python3 scripts/unit_table.py $(@D)/reports/cell_usage.txt $(@D)/$(FLOW_TOP).v --top $(FLOW_TOP) > $@
	@cat $@

# EQUIVALENCE
# The synthesized netlist, and the last one of placement with its scan chains stitched
equiv: $(FLOW_BUILD)/synth/$(FLOW_TOP).v
	$(call equiv_run,$(FLOW_BUILD)/synth/equiv,$(FLOW_TOP),$(FLOW_BUILD)/synth/files.f,$(FLOW_TAPS),$<,$(FLOW_BUILD)/synth/hints,$(FLOW_TOP),)

equiv-place: $(FLOW_BUILD)/place/$(FLOW_TOP).v
	$(call equiv_run,$(FLOW_BUILD)/place/equiv,$(FLOW_TOP),$(FLOW_BUILD)/synth/files.f,$(FLOW_TAPS),$<,$(FLOW_BUILD)/synth/hints,$(FLOW_TOP)_place,scan_out)

# The routed netlist of the hand-off views, with its clock and reset trees, hold cells and
# lockup latches. It has no rule here, so that the check never starts the macro's own stages.
# The spare cells are taken out of a copy first, after a check that no other cell reads them.
equiv-final:
	python3 scripts/strip_spares.py --netlist $(FLOW_BUILD)/views/$(FLOW_TOP).v --out $(FLOW_BUILD)/views/$(FLOW_TOP)_without_spares.v
	$(call equiv_run,$(FLOW_BUILD)/views/equiv,$(FLOW_TOP),$(FLOW_BUILD)/synth/files.f,$(FLOW_TAPS),$(FLOW_BUILD)/views/$(FLOW_TOP)_without_spares.v,$(FLOW_BUILD)/synth/hints,$(FLOW_TOP)_place,scan_out)

# FLOORPLAN, SCAN FLOPS AND GRID
floorplan: $(FLOW_BUILD)/pdn/pdn.odb

floorplan_inputs := $(FLOW_BUILD)/synth/$(FLOW_TOP).v flow/floorplan.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(FLOW_BUILD)/floorplan/inputs.sha256: $(floorplan_inputs) FORCE
	$(call flow_stamp,$(floorplan_inputs),$(TOOL_VERSIONS))

floorplan_env := STAGE_OUT=$(FLOW_BUILD)/floorplan STAGE_NETLIST=$(FLOW_BUILD)/synth/$(FLOW_TOP).v \
    STAGE_TOP=$(FLOW_TOP) STAGE_SDC=$(FLOW_SDC)
$(FLOW_BUILD)/floorplan/floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	$(call pnr_run,flow/floorplan.tcl,$(@D),$(floorplan_env))

scan_swap_inputs := $(FLOW_BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/scan_swap/inputs.sha256: $(scan_swap_inputs) FORCE
	$(call flow_stamp,$(scan_swap_inputs),$(TOOL_VERSIONS))

scan_swap_env := STAGE_OUT=$(FLOW_BUILD)/scan_swap STAGE_IN=$(FLOW_BUILD)/floorplan/floorplan.odb
$(FLOW_BUILD)/scan_swap/scan_swap.odb: $(FLOW_BUILD)/scan_swap/inputs.sha256
	$(call pnr_run,flow/scan_swap.tcl,$(@D),$(scan_swap_env))

pdn_inputs := $(FLOW_BUILD)/scan_swap/scan_swap.odb flow/pdn.tcl $(FLOW_SETTINGS)
$(FLOW_BUILD)/pdn/inputs.sha256: $(pdn_inputs) FORCE
	$(call flow_stamp,$(pdn_inputs),$(TOOL_VERSIONS))

pdn_env := STAGE_OUT=$(FLOW_BUILD)/pdn STAGE_IN=$(FLOW_BUILD)/scan_swap/scan_swap.odb
$(FLOW_BUILD)/pdn/pdn.odb: $(FLOW_BUILD)/pdn/inputs.sha256
	$(call pnr_run,flow/pdn.tcl,$(@D),$(pdn_env))

# PLACEMENT
place: $(FLOW_BUILD)/place/place.odb

place_inputs := $(FLOW_BUILD)/pdn/pdn.odb flow/place.tcl flow/lane_columns.tcl flow/scan_stitch.tcl flow/signal_trees.tcl \
    flow/port_registers.tcl flow/spares.tcl \
    $(FLOW_SDC) $(FLOW_SETTINGS)
$(FLOW_BUILD)/place/inputs.sha256: $(place_inputs) FORCE
	$(call flow_stamp,$(place_inputs),seed=$(FLOW_SEED) $(TOOL_VERSIONS))

place_env := STAGE_OUT=$(FLOW_BUILD)/place STAGE_IN=$(FLOW_BUILD)/pdn/pdn.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_SEED=$(FLOW_SEED)
$(FLOW_BUILD)/place/place.odb: $(FLOW_BUILD)/place/inputs.sha256
	$(call pnr_run,flow/place.tcl,$(@D),$(place_env))
	@cat $(@D)/reports/summary.txt

$(FLOW_BUILD)/place/$(FLOW_TOP).v: $(FLOW_BUILD)/place/place.odb ;

# CHECKS AND PICTURES
check-floorplan: $(FLOW_BUILD)/place/place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	    --floorplan $(FLOW_BUILD)/floorplan/floorplan.def --placed $(FLOW_BUILD)/place/place.def

pictures: $(FLOW_BUILD)/place/place.odb
	PICTURE_DEF=$(FLOW_BUILD)/place/place.def PICTURE_OUT=$(FLOW_BUILD)/place PICTURE_ROUTE=1 \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/place/picture.log 2>&1

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/scan_swap $(FLOW_BUILD)/pdn $(FLOW_BUILD)/place \
	    $(PAIR_BUILD)/synth
