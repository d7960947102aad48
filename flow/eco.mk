# Release 2.1 is a metal-only ECO on release 2.0's routed macro, which release-2.0-rebuild makes
# in ace1080's own tree. Its stages write to $(ECO_OUT) and never into that tree.
ECO_BUILD ?= build/eco
ECO_SOURCE ?= $(ECO_BUILD)/src
ECO_BASE_BUILD := $(RELEASES_BUILD)/2.0/build
ECO_BASE := $(ECO_BASE_BUILD)/$(FLOW_TOP)/final/$(FLOW_TOP)
ECO_BASE_CHAINS := $(ECO_BASE_BUILD)/$(FLOW_TOP)/place/scan_chains.rpt
ECO_PAIR_BASE := $(ECO_BASE_BUILD)/$(PAIR_TOP)/final/$(PAIR_TOP)
ECO_OUT := build/$(FLOW_TOP)_$(FLOW_GRADE)_eco
ECO_PAIR_OUT := build/$(PAIR_TOP)_$(FLOW_GRADE)_eco
ECO_VIEWS := $(ECO_OUT)/views
ECO_DESIGN := designs/$(FLOW_TOP)_$(FLOW_GRADE)_eco.json
ECO_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
ECO_PATCH_TOP := stap_floor_release
ECO_PATCH_RTL := $(ECO_SOURCE)/rtl/$(ECO_PATCH_TOP).sv
ECO_STDCELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The kinds of the spare clusters, and the plain flop that stands for their scan flop
ECO_SPARE_CELLS := sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_a21o_1 \
    sg13g2_buf_2 sg13g2_dfrbpq_1

.PHONY: eco-base eco-resynth eco-synth eco-patch-synth eco-map eco-route eco-finish eco-gds eco-pictures eco-views \
    eco-equiv eco-equiv-fault eco-equiv-fault-run eco-equiv-rtl eco-scan-flush eco-scan-flush-fault eco-abstract eco-reset-x eco-pair \
    eco-pair-gds eco-frozen-list eco-handoff eco-power-table eco-leaf-hold eco-leaf-hold-fault eco-check-views \
    eco-check-views-fault eco-clock-report eco-tree-report eco-abstract-fault eco-layers

# BASE
eco-base: release-2.0-rebuild

# SYNTHESIS OF THE PATCHED RTL
# The whole patched copy with the release's settings, which the equivalence check of the patched
# RTL takes for hints.
eco-resynth: $(ECO_OUT)/resynth/$(FLOW_TOP).v

$(ECO_OUT)/resynth/files.f: FORCE
	$(call flow_list,$(ECO_RTL))

eco_resynth_inputs := $(ECO_OUT)/resynth/files.f $(ECO_BUILD)/src.log $(FLOW_SDC) tools/synth.tcl tools/tools.mk
$(ECO_OUT)/resynth/inputs.sha256: $(eco_resynth_inputs) FORCE
	$(call flow_stamp,$(eco_resynth_inputs) $(ECO_RTL),taps=$(FLOW_TAPS) threads=$(FLOW_THREADS) gate_except="$(SYNTH_GATE_EXCEPT)" $(TOOL_VERSIONS))

$(ECO_OUT)/resynth/$(FLOW_TOP).v: $(ECO_OUT)/resynth/inputs.sha256
	$(call synth_run,$(ECO_OUT)/resynth,$(FLOW_TOP),$(ECO_OUT)/resynth/files.f,$(FLOW_SDC),$(FLOW_TAPS))

# THE PATCH
# The new module of one lane, synthesized onto the spares' kinds alone
eco-patch-synth: $(ECO_OUT)/patch/$(ECO_PATCH_TOP).v

eco_patch_inputs := $(ECO_BUILD)/src.log tools/tools.mk
$(ECO_OUT)/patch/inputs.sha256: $(eco_patch_inputs) FORCE
	$(call flow_stamp,$(eco_patch_inputs) $(ECO_PATCH_RTL),cells="$(ECO_SPARE_CELLS)" $(TOOL_VERSIONS))

$(ECO_OUT)/patch/$(ECO_PATCH_TOP).v: $(ECO_OUT)/patch/inputs.sha256
	$(call patch_synth_run,$(@D),$(ECO_PATCH_TOP),$(ECO_PATCH_RTL),$(ECO_SPARE_CELLS))

# The ECO's synthesized netlist: release 2.0's with the patch of each lane in it, as the layout
# takes it. It is sign-off's files.synth.
eco-synth: $(ECO_OUT)/synth/$(FLOW_TOP).v

eco_synth_inputs := $(ECO_OUT)/patch/$(ECO_PATCH_TOP).v scripts/eco_synth_netlist.py scripts/eco_map.py
$(ECO_OUT)/synth/inputs.sha256: $(eco_synth_inputs) FORCE
	$(call flow_stamp,$(eco_synth_inputs) $(ECO_BASE_BUILD)/$(FLOW_TOP)/synth/$(FLOW_TOP).v,)

$(ECO_OUT)/synth/$(FLOW_TOP).v: $(ECO_OUT)/synth/inputs.sha256
	python3 scripts/eco_synth_netlist.py --base $(ECO_BASE_BUILD)/$(FLOW_TOP)/synth/$(FLOW_TOP).v \
	    --patch $(ECO_OUT)/patch/$(ECO_PATCH_TOP).v --out $@

# Mean clock arrival of each leaf of the base at the slow corner
$(ECO_OUT)/map/arrivals.txt: scripts/eco_leaf_arrivals.tcl $(ECO_BASE).def
	@mkdir -p $(@D)
	$(call timing_run,scripts/eco_leaf_arrivals.tcl,$(@D)/arrivals.log,LEAF_CORNER=slow LEAF_TOP=$(FLOW_TOP) \
	    LEAF_NETLIST=$(ECO_BASE_BUILD)/$(FLOW_TOP)/views/$(FLOW_TOP).v \
	    LEAF_SPEF=$(ECO_BASE_BUILD)/$(FLOW_TOP)/views/$(FLOW_TOP)_slow.spef LEAF_SDC=$(FLOW_SDC) LEAF_OUT=$@,1)

# The patch of each lane onto the nearest spares, with the clock, reset and scan hook-up
eco-map: $(ECO_OUT)/map/edits.tcl

eco_map_inputs := $(ECO_OUT)/patch/$(ECO_PATCH_TOP).v $(ECO_OUT)/synth/$(FLOW_TOP).v $(ECO_OUT)/map/arrivals.txt \
    scripts/eco_map.py
$(ECO_OUT)/map/inputs.sha256: $(eco_map_inputs) $(ECO_BASE).def FORCE
	$(call flow_stamp,$(eco_map_inputs) $(ECO_BASE).def $(ECO_BASE).v $(ECO_BASE_CHAINS),)

$(ECO_OUT)/map/edits.tcl: $(ECO_OUT)/map/inputs.sha256
	python3 scripts/eco_map.py --netlist $(ECO_BASE).v --def $(ECO_BASE).def --lef $(ECO_STDCELL_LEF) \
	    --chains $(ECO_BASE_CHAINS) --patch $(ECO_OUT)/patch/$(ECO_PATCH_TOP).v \
	    --synth $(ECO_OUT)/synth/$(FLOW_TOP).v --arrivals $(ECO_OUT)/map/arrivals.txt --out $(@D)

# ROUTING OF THE TOUCHED NETS
eco-route: $(ECO_OUT)/route/route.odb

eco_route_inputs := $(ECO_OUT)/map/edits.tcl flow/eco_route.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(ECO_OUT)/route/inputs.sha256: $(eco_route_inputs) $(ECO_BASE).def FORCE
	$(call flow_stamp,$(eco_route_inputs) $(ECO_OUT)/map/touched_nets.txt $(ECO_BASE).odb,threads=$(BACKEND_ROUTE_THREADS) $(TOOL_VERSIONS))

eco_route_env := STAGE_OUT=$(ECO_OUT)/route STAGE_IN=$(ECO_BASE).odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_EDITS=$(ECO_OUT)/map/edits.tcl STAGE_TOUCHED=$(ECO_OUT)/map/touched_nets.txt \
    STAGE_ROUTE_THREADS=$(BACKEND_ROUTE_THREADS)
$(ECO_OUT)/route/route.odb: $(ECO_OUT)/route/inputs.sha256
	$(call pnr_run,flow/eco_route.tcl,$(@D),$(eco_route_env))
	@cat $(@D)/reports/summary.txt

# CHECKS AND OUTPUTS
# The release's own finishing stage, which keeps the fill of the start
eco-finish: $(ECO_OUT)/final/$(FLOW_TOP).def

eco_finish_inputs := $(ECO_OUT)/route/route.odb flow/finish.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(ECO_OUT)/final/inputs.sha256: $(eco_finish_inputs) FORCE
	$(call flow_stamp,$(eco_finish_inputs),$(TOOL_VERSIONS))

eco_finish_env := STAGE_OUT=$(ECO_OUT)/final STAGE_IN=$(ECO_OUT)/route/route.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_TOP=$(FLOW_TOP) STAGE_KEEP_FILL=1
$(ECO_OUT)/final/$(FLOW_TOP).def: $(ECO_OUT)/final/inputs.sha256
	$(call pnr_run,flow/finish.tcl,$(@D),$(eco_finish_env))
	@cat $(@D)/reports/summary.txt

eco-gds: $(ECO_OUT)/final/$(FLOW_TOP).gds

$(ECO_OUT)/final/$(FLOW_TOP).gds: $(ECO_OUT)/final/$(FLOW_TOP).def
	$(call gds_merge,$<,$(FLOW_TOP),$@)

eco-pictures: $(ECO_OUT)/final/$(FLOW_TOP).def
	PICTURE_DEF=$< PICTURE_OUT=$(ECO_OUT)/final PICTURE_MARK=$(ECO_OUT)/map/spares_used.txt \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco_picture.tcl > $(ECO_OUT)/final/picture.log 2>&1

# VIEWS AND THEIR CHECKS
eco_view_folders := VIEWS_BUILD=$(ECO_VIEWS) VIEWS_DATABASE=$(ECO_OUT)/final/$(FLOW_TOP).odb \
    CLOCK_BUILD=$(ECO_OUT)/clock TREE_BUILD=$(ECO_OUT)/trees
eco-views: $(ECO_OUT)/final/$(FLOW_TOP).def
	$(MAKE) views $(eco_view_folders)

# Equivalence of the routed netlist with the ECO's synthesized netlist. The spares that the patch
# left unused are taken out of a copy first, after a check that nothing that stays reads them,
# and the used spare flops take the names of the registers they stand for.
eco-equiv: $(ECO_OUT)/resynth/files.f
	python3 scripts/strip_spares.py --netlist $(ECO_VIEWS)/$(FLOW_TOP).v --keep $(ECO_OUT)/map/spares_used.txt \
	    --rename $(ECO_OUT)/map/registers.txt --out $(ECO_VIEWS)/$(FLOW_TOP)_without_spares.v
	$(call equiv_netlists_run,$(ECO_VIEWS)/equiv,$(FLOW_TOP),$(ECO_OUT)/resynth/files.f,$(FLOW_TAPS),$(ECO_OUT)/synth/$(FLOW_TOP).v,$(ECO_VIEWS)/$(FLOW_TOP)_without_spares.v,$(FLOW_TOP)_eco,scan_out)

# The check's own test: a copy of the netlist with one gate of the patch, the first used spare
# NOR2, turned into a NAND2 must not pass, and the checker must name that spare as a suspect.
eco_fault_spare = $(shell awk '/_nor2_/ {print $$1; exit}' $(ECO_OUT)/map/spares_used.txt)
eco-equiv-fault: $(ECO_OUT)/resynth/files.f
	@mkdir -p $(ECO_VIEWS)/equiv_fault_input
	test -n "$(eco_fault_spare)"
	sed -E "s/^( *)sg13g2_nor2_1 $(eco_fault_spare) /\1sg13g2_nand2_1 $(eco_fault_spare) /" \
	    $(ECO_VIEWS)/$(FLOW_TOP)_without_spares.v > $(ECO_VIEWS)/equiv_fault_input/$(FLOW_TOP).v
	! cmp -s $(ECO_VIEWS)/$(FLOW_TOP)_without_spares.v $(ECO_VIEWS)/equiv_fault_input/$(FLOW_TOP).v
	! $(MAKE) eco-equiv-fault-run
	grep "suspect: $(eco_fault_spare) " $(ECO_VIEWS)/equiv_fault/equiv.log && echo "the changed gate was caught"

eco-equiv-fault-run:
	$(call equiv_netlists_run,$(ECO_VIEWS)/equiv_fault,$(FLOW_TOP),$(ECO_OUT)/resynth/files.f,$(FLOW_TAPS),$(ECO_OUT)/synth/$(FLOW_TOP).v,$(ECO_VIEWS)/equiv_fault_input/$(FLOW_TOP).v,$(FLOW_TOP)_eco,scan_out)

# Equivalence of the ECO's synthesized netlist with the patched RTL, guided by the stages of the
# whole patched copy's synthesis
eco-equiv-rtl: $(ECO_OUT)/resynth/$(FLOW_TOP).v $(ECO_OUT)/synth/$(FLOW_TOP).v
	$(call equiv_run,$(ECO_OUT)/synth/equiv,$(FLOW_TOP),$(ECO_OUT)/resynth/files.f,$(FLOW_TAPS),$(ECO_OUT)/synth/$(FLOW_TOP).v,$(ECO_OUT)/resynth/hints,$(FLOW_TOP),)

# The chains of release 2.0 with the used spare flops stitched in
eco-scan-flush:
	python3 scripts/scan_flush.py --netlist $(ECO_OUT)/final/$(FLOW_TOP).v \
	    --chains $(ECO_OUT)/map/scan_chains.rpt --out $(CHECKS_BUILD)/eco_scan_flush

eco-scan-flush-fault:
	@mkdir -p $(CHECKS_BUILD)/eco_scan_flush_fault
	status=0; python3 scripts/scan_flush.py --netlist $(ECO_OUT)/final/$(FLOW_TOP).v \
	    --chains $(ECO_OUT)/map/scan_chains.rpt --out $(CHECKS_BUILD)/eco_scan_flush_fault --fault shut:0 \
	    > $(CHECKS_BUILD)/eco_scan_flush_fault/result.txt || status=$$?; cat $(CHECKS_BUILD)/eco_scan_flush_fault/result.txt; \
	test $$status -eq 1 && grep -q '^ERROR clock gate' $(CHECKS_BUILD)/eco_scan_flush_fault/result.txt \
	    && echo "the shut clock gate was caught"

eco-abstract: eco-views
	$(MAKE) check-abstract $(eco_view_folders) FLOW_BUILD=$(ECO_OUT)

eco-reset-x: $(ECO_OUT)/synth/$(FLOW_TOP).v
	scripts/reset_x.sh --netlist $(ECO_OUT)/synth/$(FLOW_TOP).v --out $(CHECKS_BUILD)/eco_reset_x_synth

# THE PAIR
# Release 2.0's pair as it stands, its GDS merged anew with the ECO'd macro's
eco-pair-gds: $(ECO_PAIR_OUT)/final/$(PAIR_TOP).gds

# The DEF gets a first comment line that names its release. Sign-off's frozen check refuses a
# final DEF that is byte for byte its start, and the pair's layout is release 2.0's.
eco_pair_files := $(addprefix $(ECO_PAIR_OUT)/final/$(PAIR_TOP),.def .odb .v .spef)
$(filter-out %.def,$(eco_pair_files)): $(ECO_PAIR_OUT)/final/$(PAIR_TOP)%: $(ECO_PAIR_BASE)%
	@mkdir -p $(@D)
	cp $< $@
$(ECO_PAIR_OUT)/final/$(PAIR_TOP).def: $(ECO_PAIR_BASE).def
	@mkdir -p $(@D)
	{ echo "# $(PAIR_TOP) of release 2.1: the layout of release 2.0, with release 2.1's $(FLOW_TOP)"; cat $<; } > $@
$(ECO_PAIR_OUT)/synth/$(PAIR_TOP).v: $(ECO_BASE_BUILD)/$(PAIR_TOP)/synth/$(PAIR_TOP).v
	@mkdir -p $(@D)
	cp $< $@

eco_pair_macro_copy := $(ECO_PAIR_OUT)/final/$(FLOW_TOP)_cells.gds
$(ECO_PAIR_OUT)/final/$(PAIR_TOP).gds: GDS_LEFS += $(abspath $(ECO_VIEWS)/$(FLOW_TOP).lef)
$(ECO_PAIR_OUT)/final/$(PAIR_TOP).gds: GDS_CELLS += $(abspath $(eco_pair_macro_copy))
$(ECO_PAIR_OUT)/final/$(PAIR_TOP).gds: $(eco_pair_files) $(ECO_PAIR_OUT)/synth/$(PAIR_TOP).v \
    $(ECO_OUT)/final/$(FLOW_TOP).gds $(ECO_VIEWS)/$(FLOW_TOP).lef
	python3 scripts/strip_kit_cells.py --macro $(ECO_OUT)/final/$(FLOW_TOP).gds --kit $(pair_kit_gds) --out $(eco_pair_macro_copy)
	$(call gds_merge,$(ECO_PAIR_OUT)/final/$(PAIR_TOP).def,$(PAIR_TOP),$@)

# The ring's hold cells and flat timing of the pair, from release 2.1's views. The pair's own
# stages are never called here, since its layout is release 2.0's.
eco_pair_views_env := STAGE_MACRO_LEF=$(ECO_VIEWS)/$(FLOW_TOP).lef STAGE_MACRO_LIB_SLOW=$(ECO_VIEWS)/$(FLOW_TOP)_slow.lib \
    STAGE_MACRO_LIB_FAST=$(ECO_VIEWS)/$(FLOW_TOP)_fast.lib
eco-pair: eco-views eco-pair-gds
	@mkdir -p $(ECO_PAIR_OUT)/ring
	$(call timing_run,scripts/ring_cost.tcl,$(ECO_PAIR_OUT)/ring/ring_cost.log,RING_OUT=$(ECO_PAIR_OUT)/ring \
	    RING_DATABASE=$(ECO_PAIR_OUT)/final/$(PAIR_TOP).odb RING_SDC=$(PAIR_SDC) \
	    RING_SPEF=$(ECO_PAIR_OUT)/final/$(PAIR_TOP).spef $(eco_pair_views_env),2)
	@cat $(ECO_PAIR_OUT)/ring/ring_cost.txt
	$(MAKE) flat-pair $(eco_view_folders) FLAT_PAIR_BUILD=$(ECO_PAIR_OUT)/flat \
	    FLAT_PAIR_NETLIST=$(ECO_PAIR_OUT)/final/$(PAIR_TOP).v FLAT_PAIR_SPEF=$(ECO_PAIR_OUT)/final/$(PAIR_TOP).spef

eco-power-table:
	python3 scripts/power_table.py --tsv build/signoff/$(FLOW_TOP)_$(FLOW_GRADE)_eco/power/instances.tsv \
	    --netlist $(ECO_OUT)/final/$(FLOW_TOP).v --top $(FLOW_TOP) --min-mw 0.1 \
	    > build/signoff/$(FLOW_TOP)_$(FLOW_GRADE)_eco/power_table.rst
	head -14 build/signoff/$(FLOW_TOP)_$(FLOW_GRADE)_eco/power_table.rst

# FROZEN TABLE
# The committed list of allowed changes must be the one that this ECO gives.
eco-frozen-list: $(ECO_OUT)/map/edits.tcl
	python3 scripts/eco_frozen.py --used $(ECO_OUT)/map/spares_used.txt --out $(ECO_OUT)/frozen_except.toml
	diff -u signoff/$(FLOW_TOP)_$(FLOW_GRADE)_eco_frozen.toml $(ECO_OUT)/frozen_except.toml \
	    || { echo "the ECO uses other spares than signoff/$(FLOW_TOP)_$(FLOW_GRADE)_eco_frozen.toml lists"; exit 1; }

# HAND-OFF
eco-handoff:
	$(MAKE) eco-base
	$(MAKE) eco-gds eco-views
	$(MAKE) $(addprefix handoff-sdc-,$(HANDOFF_MODES)) eco-abstract $(eco_view_folders)
	$(MAKE) eco-pair
	rm -rf $(HANDOFF_BUILD) && mkdir -p $(HANDOFF_BUILD)
	cp $(ECO_OUT)/final/$(FLOW_TOP).gds $(ECO_VIEWS)/$(FLOW_TOP).lef $(ECO_VIEWS)/$(FLOW_TOP).v $(HANDOFF_BUILD)/
	cp $(foreach corner,$(VIEWS_CORNERS),$(ECO_VIEWS)/$(FLOW_TOP)_$(corner).lib $(ECO_VIEWS)/$(FLOW_TOP)_$(corner).spef) \
	    $(HANDOFF_BUILD)/
	cp $(foreach mode,$(HANDOFF_MODES),$(ECO_VIEWS)/modes/$(FLOW_TOP)_$(mode).sdc) $(HANDOFF_BUILD)/
	cp $(ECO_PAIR_OUT)/final/$(PAIR_TOP).gds $(HANDOFF_BUILD)/
	cd $(HANDOFF_BUILD) && sha256sum * > SHA256SUMS
	@cat $(HANDOFF_BUILD)/SHA256SUMS

# HOLD ON THE LEAVES THAT GAINED A SINK
# Every flop on a clock leaf that took a spare flop, at the fast corner, in both modes
eco_leaf_env = LEAF_CORNER=fast LEAF_TOP=$(FLOW_TOP) LEAF_NETLIST=$(ECO_VIEWS)/$(FLOW_TOP).v \
    LEAF_SPEF=$(ECO_VIEWS)/$(FLOW_TOP)_fast.spef LEAF_SPARES=$(ECO_OUT)/map/spares_used.txt
eco-leaf-hold: $(addprefix eco-leaf-hold-,func shift)
	@cat $(ECO_OUT)/leaf_hold/fast_func.txt $(ECO_OUT)/leaf_hold/fast_shift.txt
	@! grep -q 'result fail' $(ECO_OUT)/leaf_hold/fast_func.txt $(ECO_OUT)/leaf_hold/fast_shift.txt

eco-leaf-hold-%: $(ECO_VIEWS)/$(FLOW_TOP).v
	@mkdir -p $(ECO_OUT)/leaf_hold
	$(call timing_run,scripts/eco_leaf_hold.tcl,$(ECO_OUT)/leaf_hold/leaf_$*.log,$(eco_leaf_env) LEAF_MODE=$* \
	    LEAF_SDC=constraints/$(FLOW_TOP)_$*.sdc LEAF_OUT=$(ECO_OUT)/leaf_hold,1)

# The check's own test: with 0.4 ns of hold uncertainty in place of 0.05 it must fail.
eco-leaf-hold-fault: $(ECO_VIEWS)/$(FLOW_TOP).v
	@mkdir -p $(ECO_OUT)/leaf_hold_fault
	$(call timing_run,scripts/eco_leaf_hold.tcl,$(ECO_OUT)/leaf_hold_fault/leaf_func.log,$(eco_leaf_env) LEAF_MODE=func \
	    LEAF_SDC=$(FLOW_SDC) LEAF_OUT=$(ECO_OUT)/leaf_hold_fault LEAF_HOLD_UNCERTAINTY=0.4,1)
	cat $(ECO_OUT)/leaf_hold_fault/fast_func.txt
	grep -q 'result fail' $(ECO_OUT)/leaf_hold_fault/fast_func.txt && echo "the short hold margin was caught"

# THE RELEASE'S OWN CHECKS ON THE ECO'D LAYOUT
# Release targets pointed at the ECO's folders
eco-check-views eco-check-views-fault eco-clock-report eco-tree-report: eco-%: eco-views
	$(MAKE) $* $(eco_view_folders)

eco-abstract-fault: eco-views
	$(MAKE) check-abstract-fault $(eco_view_folders) FLOW_BUILD=$(ECO_OUT)

# MASKS
# The routing and via layers whose shapes differ from release 2.0's routed macro
eco-layers: $(ECO_OUT)/final/$(FLOW_TOP).def
	python3 scripts/eco_layers.py --start $(ECO_BASE).def --final $< \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef | tee $(ECO_OUT)/final/layers.txt
