# Release 1.2 is a functional ECO on release 1.1's routed database, which make rebuilds from
# the frozen sources in $(FLOW_BUILD). Its stages write to $(ECO_OUT), never to $(FLOW_BUILD).
ECO_OUT := build/$(FLOW_TOP)_eco
ECO_PAIR_BUILD := build/$(PAIR_TOP)_eco
ECO_VIEWS := $(ECO_OUT)/views
ECO_BASE := $(FLOW_BUILD)/final/$(FLOW_TOP)
# Release 1.1's final DEF, which a rebuild from the frozen sources must reproduce byte for byte
ECO_BASE_SUM := eco/release_1_1_def.sha256
ECO_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    designs/$(FLOW_TOP)_eco.json)
ECO_SETTINGS := flow/eco_settings.tcl $(FLOW_SETTINGS)
ECO_LIBS := $(EQUIV_LIBS)

.PHONY: eco-base eco-synth eco-diff eco-patch eco-place eco-route eco-finish eco-gds eco-pictures eco-views \
    eco-handoff eco-frozen-list eco-checks eco-equiv eco-scan-flush eco-scan-flush-fault eco-abstract eco-reset-x eco-pair eco-power-table

# BASE
# The frozen database must be release 1.1's, or the ECO would patch another layout.
eco-base: $(ECO_BASE).def
	sha256sum --check $(ECO_BASE_SUM)

# SYNTHESIS OF THE PATCHED RTL
# The release's settings on the patched copy. Its netlist is the sign-off's files.synth.
eco-synth: $(ECO_OUT)/synth/$(FLOW_TOP).v

$(ECO_OUT)/synth/files.f: FORCE
	$(call flow_list,$(ECO_RTL))

eco_synth_inputs := $(ECO_OUT)/synth/files.f $(ECO_BUILD)/src.log $(FLOW_SDC) tools/synth.tcl tools/tools.mk
$(ECO_OUT)/synth/inputs.sha256: $(eco_synth_inputs) FORCE
	$(call flow_stamp,$(eco_synth_inputs) $(ECO_RTL),taps=$(FLOW_TAPS) threads=$(FLOW_THREADS) $(TOOL_VERSIONS))

$(ECO_OUT)/synth/$(FLOW_TOP).v: $(ECO_OUT)/synth/inputs.sha256
	$(call synth_run,$(ECO_OUT)/synth,$(FLOW_TOP),$(ECO_OUT)/synth/files.f,$(FLOW_SDC),$(FLOW_TAPS))

# REGISTERS THAT CHANGE
# An equivalence run of the frozen and the new synthesized netlist lists them.
eco-diff: $(ECO_OUT)/diff/report.json

eco_diff_inputs := $(FLOW_BUILD)/synth/$(FLOW_TOP).v $(ECO_OUT)/synth/$(FLOW_TOP).v $(ECO_DIFF_JOB)
$(ECO_OUT)/diff/inputs.sha256: $(eco_diff_inputs) FORCE
	$(call flow_stamp,$(eco_diff_inputs),$(TOOL_VERSIONS))

$(ECO_OUT)/diff/report.json: $(ECO_OUT)/diff/inputs.sha256
	$(call eco_diff_run,$(ECO_OUT)/diff/run,$(FLOW_TOP),$(FLOW_BUILD)/synth/$(FLOW_TOP).v,$(ECO_OUT)/synth/$(FLOW_TOP).v)
	cp $(ECO_OUT)/diff/run/report.json $@

# PATCH
# The changed registers' cones and gate enables, as database edits
eco-patch: $(ECO_OUT)/patch/patch.tcl

# The frozen database's netlist and .odb come with its DEF, which alone has a rule.
eco_patch_inputs := $(ECO_OUT)/diff/report.json $(ECO_OUT)/synth/$(FLOW_TOP).v scripts/eco_patch.py
$(ECO_OUT)/patch/inputs.sha256: $(eco_patch_inputs) $(ECO_BASE).def FORCE
	$(call flow_stamp,$(eco_patch_inputs) $(ECO_BASE).v,)

$(ECO_OUT)/patch/patch.tcl: $(ECO_OUT)/patch/inputs.sha256
	python3 scripts/eco_patch.py --diff $(ECO_OUT)/diff/report.json --new $(ECO_OUT)/synth/$(FLOW_TOP).v \
	    --base $(ECO_BASE).v --liberty $(ECO_LIBS) --out $@ --report $(@D)/patch.rpt

# PLACEMENT OF THE PATCH AND THE SPARES
eco-place: $(ECO_OUT)/place/eco_place.odb

eco_place_inputs := $(ECO_OUT)/patch/patch.tcl flow/eco_place.tcl flow/eco_spares.tcl flow/backend.tcl \
    $(FLOW_SDC) $(ECO_SETTINGS)
$(ECO_OUT)/place/inputs.sha256: $(eco_place_inputs) $(ECO_BASE).def FORCE
	$(call flow_stamp,$(eco_place_inputs) $(ECO_BASE).odb,$(TOOL_VERSIONS))

eco_place_env := STAGE_OUT=$(ECO_OUT)/place STAGE_IN=$(ECO_BASE).odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_PATCH=$(ECO_OUT)/patch/patch.tcl
$(ECO_OUT)/place/eco_place.odb: $(ECO_OUT)/place/inputs.sha256
	$(call pnr_run,flow/eco_place.tcl,$(@D),$(eco_place_env))
	@cat $(@D)/reports/summary.txt

# ROUTING OF THE TOUCHED NETS
eco-route: $(ECO_OUT)/route/route.odb

eco_route_inputs := $(ECO_OUT)/place/eco_place.odb flow/eco_route.tcl flow/backend.tcl $(FLOW_SDC) $(ECO_SETTINGS)
$(ECO_OUT)/route/inputs.sha256: $(eco_route_inputs) FORCE
	$(call flow_stamp,$(eco_route_inputs),threads=$(BACKEND_ROUTE_THREADS) $(TOOL_VERSIONS))

eco_route_env := STAGE_OUT=$(ECO_OUT)/route STAGE_IN=$(ECO_OUT)/place/eco_place.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_TOUCHED=$(ECO_OUT)/place/touched_nets.txt STAGE_ROUTE_THREADS=$(BACKEND_ROUTE_THREADS)
$(ECO_OUT)/route/route.odb: $(ECO_OUT)/route/inputs.sha256
	$(call pnr_run_until,flow/eco_route.tcl,$(@D),$(eco_route_env),$(BACKEND_ROUTE_SECONDS))
	@cat $(@D)/reports/summary.txt

# FILL, CHECKS AND OUTPUTS
# The release's own finishing stage, on the patched database
eco-finish: $(ECO_OUT)/final/$(FLOW_TOP).def

eco_finish_inputs := $(ECO_OUT)/route/route.odb flow/finish.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(ECO_OUT)/final/inputs.sha256: $(eco_finish_inputs) FORCE
	$(call flow_stamp,$(eco_finish_inputs),$(TOOL_VERSIONS))

eco_finish_env := STAGE_OUT=$(ECO_OUT)/final STAGE_IN=$(ECO_OUT)/route/route.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_TOP=$(FLOW_TOP)
$(ECO_OUT)/final/$(FLOW_TOP).def: $(ECO_OUT)/final/inputs.sha256
	$(call pnr_run,flow/finish.tcl,$(@D),$(eco_finish_env))
	@cat $(@D)/reports/summary.txt

eco-gds: $(ECO_OUT)/final/$(FLOW_TOP).gds

$(ECO_OUT)/final/$(FLOW_TOP).gds: $(ECO_OUT)/final/$(FLOW_TOP).def
	$(call gds_merge,$<,$(FLOW_TOP),$@)

eco-pictures: $(ECO_OUT)/final/$(FLOW_TOP).def
	PICTURE_DEF=$< PICTURE_OUT=$(ECO_OUT)/final PICTURE_MARK=$(ECO_OUT)/place/marked.txt \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco_picture.tcl > $(ECO_OUT)/final/picture.log 2>&1

# VIEWS AND THEIR CHECKS
# The release's targets, pointed at the ECO's database and folders
eco_view_folders := VIEWS_BUILD=$(ECO_VIEWS) VIEWS_DATABASE=$(ECO_OUT)/final/$(FLOW_TOP).odb \
    CLOCK_BUILD=$(ECO_OUT)/clock TREE_BUILD=$(ECO_OUT)/trees
eco-views: $(ECO_OUT)/final/$(FLOW_TOP).def
	$(MAKE) views $(eco_view_folders)

# Every check of the release's own-checks, on the ECO'd layout and the patched copy
eco-checks: eco-views
	$(MAKE) check-views check-views-fault clock-report tree-report $(eco_view_folders)
	$(MAKE) eco-scan-flush eco-scan-flush-fault eco-abstract eco-equiv eco-reset-x

# Equivalence of the routed netlist of the views with the patched RTL. The spare cells are
# taken out of a copy first, after a check that no other cell reads them, and the hints are
# those of the patched synthesis, whose cones the patch copied.
eco-equiv:
	python3 scripts/strip_spares.py --netlist $(ECO_VIEWS)/$(FLOW_TOP).v --out $(ECO_VIEWS)/$(FLOW_TOP)_without_spares.v
	$(call equiv_run,$(ECO_VIEWS)/equiv,$(FLOW_TOP),$(ECO_OUT)/synth/files.f,$(FLOW_TAPS),$(ECO_VIEWS)/$(FLOW_TOP)_without_spares.v,$(ECO_OUT)/synth/hints,$(FLOW_TOP)_place,scan_out)

# The chains are those of release 1.1; the spare flops stay out of them.
eco-scan-flush:
	python3 scripts/scan_flush.py --netlist $(ECO_OUT)/final/$(FLOW_TOP).v \
	    --chains $(FLOW_BUILD)/place/scan_chains.rpt --out $(CHECKS_BUILD)/eco_scan_flush

eco-scan-flush-fault:
	@mkdir -p $(CHECKS_BUILD)/eco_scan_flush_fault
	status=0; python3 scripts/scan_flush.py --netlist $(ECO_OUT)/final/$(FLOW_TOP).v \
	    --chains $(FLOW_BUILD)/place/scan_chains.rpt --out $(CHECKS_BUILD)/eco_scan_flush_fault --fault shut:0 \
	    > $(CHECKS_BUILD)/eco_scan_flush_fault/result.txt || status=$$?; cat $(CHECKS_BUILD)/eco_scan_flush_fault/result.txt; \
	test $$status -eq 1 && grep -q '^ERROR clock gate' $(CHECKS_BUILD)/eco_scan_flush_fault/result.txt \
	    && echo "the shut clock gate was caught"

eco-abstract:
	python3 scripts/check_abstract.py --lef $(ECO_VIEWS)/$(FLOW_TOP).lef --final $(ECO_OUT)/final/$(FLOW_TOP).def \
	    --pins-reference $(ABSTRACT_PINS)

eco-reset-x: $(ECO_OUT)/synth/$(FLOW_TOP).v
	scripts/reset_x.sh --netlist $(ECO_OUT)/synth/$(FLOW_TOP).v --out $(CHECKS_BUILD)/eco_reset_x_synth

# THE PAIR ON THE ECO'D MACRO
# The pair's own stages, with the ECO's views and GDS, in a folder of its own
eco_pair_folders := PAIR_BUILD=$(ECO_PAIR_BUILD) PAIR_VIEWS=$(ECO_VIEWS) PAIR_MACRO_GDS=$(ECO_OUT)/final/$(FLOW_TOP).gds
eco-pair: eco-views eco-gds
	$(MAKE) pair-gds pair-ring-cost $(eco_pair_folders)
	$(MAKE) flat-pair $(eco_view_folders) FLAT_PAIR_BUILD=$(ECO_PAIR_BUILD)/flat \
	    FLAT_PAIR_NETLIST=$(ECO_PAIR_BUILD)/synth/$(PAIR_TOP).v

eco-power-table:
	python3 scripts/power_table.py --tsv build/signoff/$(FLOW_TOP)_eco/power/instances.tsv \
	    --netlist $(ECO_OUT)/final/$(FLOW_TOP).v --top $(FLOW_TOP) --min-mw 0.1 > build/signoff/$(FLOW_TOP)_eco/power_table.rst
	head -14 build/signoff/$(FLOW_TOP)_eco/power_table.rst

# FROZEN TABLE
# The committed list of allowed changes must be the one that this ECO gives.
eco-frozen-list: $(ECO_OUT)/place/eco_place.odb
	python3 scripts/eco_frozen.py --removed $(ECO_OUT)/place/reports/removed.txt --out $(ECO_OUT)/frozen_except.toml
	diff -u signoff/$(FLOW_TOP)_eco_frozen.toml $(ECO_OUT)/frozen_except.toml \
	    || { echo "the ECO removes other cells than signoff/$(FLOW_TOP)_eco_frozen.toml lists"; exit 1; }

# HAND-OFF
# The views of the ECO'd macro and the pair's GDS, as the release's hand-off folder
eco-handoff:
	$(MAKE) eco-gds eco-views
	$(MAKE) $(addprefix handoff-sdc-,$(HANDOFF_MODES)) eco-abstract $(eco_view_folders)
	$(MAKE) eco-pair
	rm -rf $(HANDOFF_BUILD) && mkdir -p $(HANDOFF_BUILD)
	cp $(ECO_OUT)/final/$(FLOW_TOP).gds $(ECO_VIEWS)/$(FLOW_TOP).lef $(ECO_VIEWS)/$(FLOW_TOP).v $(HANDOFF_BUILD)/
	cp $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/$(FLOW_TOP)_$(corner).lib $(ECO_VIEWS)/$(FLOW_TOP)_$(corner).spef) \
	    $(HANDOFF_BUILD)/
	cp $(foreach mode,$(HANDOFF_MODES),$(ECO_VIEWS)/modes/$(FLOW_TOP)_$(mode).sdc) $(HANDOFF_BUILD)/
	cp $(ECO_PAIR_BUILD)/final/$(PAIR_TOP).gds $(HANDOFF_BUILD)/
	cd $(HANDOFF_BUILD) && sha256sum * > SHA256SUMS
	@cat $(HANDOFF_BUILD)/SHA256SUMS
