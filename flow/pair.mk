# The pair's layout takes the macro's hand-off views: its abstract, its timing at each corner and
# its GDS. Each can be pointed elsewhere on the command line, such as an abstract of a newer run.
PAIR_VIEWS ?= build/stap/views
PAIR_MACRO_LEF ?= $(PAIR_VIEWS)/stap.lef
PAIR_MACRO_LIB_SLOW ?= $(PAIR_VIEWS)/stap_slow.lib
PAIR_MACRO_LIB_FAST ?= $(PAIR_VIEWS)/stap_fast.lib
PAIR_MACRO_GDS ?= $(FLOW_BUILD)/final/$(FLOW_TOP).gds
PAIR_THREADS := 3
PAIR_ROUTE_SECONDS ?= 3600

PAIR_SETTINGS := flow/pair_settings.tcl flow/backend.tcl $(FLOW_SETTINGS)

# The macro's views and GDS enter the stamps by their checksums alone and are never
# prerequisites, so that making the pair can't start the macro's own stages.
pair_macro_views := $(PAIR_MACRO_LEF) $(PAIR_MACRO_LIB_SLOW) $(PAIR_MACRO_LIB_FAST)
pair_views_env := STAGE_MACRO_LEF=$(PAIR_MACRO_LEF) STAGE_MACRO_LIB_SLOW=$(PAIR_MACRO_LIB_SLOW) \
    STAGE_MACRO_LIB_FAST=$(PAIR_MACRO_LIB_FAST)

.PHONY: pair-floorplan pair-pdn pair-place pair-cts pair-route pair-finish pair-gds pair-pictures pair-ring-cost pair-clean

# FLOORPLAN AND GRID
# The netlist is that of synth-pair.
pair-floorplan: $(PAIR_BUILD)/floorplan/floorplan.odb

pair_floorplan_inputs := $(PAIR_BUILD)/synth/$(PAIR_TOP).v flow/pair_floorplan.tcl $(PAIR_SDC) $(PAIR_SETTINGS)
$(PAIR_BUILD)/floorplan/inputs.sha256: $(pair_floorplan_inputs) FORCE
	$(call flow_stamp,$(pair_floorplan_inputs) $(pair_macro_views),$(TOOL_VERSIONS))

pair_floorplan_env := STAGE_OUT=$(PAIR_BUILD)/floorplan STAGE_NETLIST=$(PAIR_BUILD)/synth/$(PAIR_TOP).v \
    STAGE_TOP=$(PAIR_TOP) STAGE_SDC=$(PAIR_SDC) $(pair_views_env)
$(PAIR_BUILD)/floorplan/floorplan.odb: private FLOW_THREADS := $(PAIR_THREADS)
$(PAIR_BUILD)/floorplan/floorplan.odb: $(PAIR_BUILD)/floorplan/inputs.sha256
	$(call pnr_run,flow/pair_floorplan.tcl,$(@D),$(pair_floorplan_env))
	@cat $(@D)/floorplan.rpt

pair-pdn: $(PAIR_BUILD)/pdn/pdn.odb

pair_pdn_inputs := $(PAIR_BUILD)/floorplan/floorplan.odb flow/pair_pdn.tcl $(PAIR_SETTINGS)
$(PAIR_BUILD)/pdn/inputs.sha256: $(pair_pdn_inputs) FORCE
	$(call flow_stamp,$(pair_pdn_inputs) $(pair_macro_views),$(TOOL_VERSIONS))

pair_pdn_env := STAGE_OUT=$(PAIR_BUILD)/pdn STAGE_IN=$(PAIR_BUILD)/floorplan/floorplan.odb $(pair_views_env)
$(PAIR_BUILD)/pdn/pdn.odb: private FLOW_THREADS := $(PAIR_THREADS)
$(PAIR_BUILD)/pdn/pdn.odb: $(PAIR_BUILD)/pdn/inputs.sha256
	$(call pnr_run,flow/pair_pdn.tcl,$(@D),$(pair_pdn_env))

# PORT BUFFERS, TIES AND DIODES
pair-place: $(PAIR_BUILD)/place/place.odb

pair_place_inputs := $(PAIR_BUILD)/pdn/pdn.odb flow/pair_place.tcl $(PAIR_SDC) $(PAIR_SETTINGS)
$(PAIR_BUILD)/place/inputs.sha256: $(pair_place_inputs) FORCE
	$(call flow_stamp,$(pair_place_inputs) $(pair_macro_views),$(TOOL_VERSIONS))

pair_place_env := STAGE_OUT=$(PAIR_BUILD)/place STAGE_IN=$(PAIR_BUILD)/pdn/pdn.odb STAGE_SDC=$(PAIR_SDC) \
    $(pair_views_env)
$(PAIR_BUILD)/place/place.odb: private FLOW_THREADS := $(PAIR_THREADS)
$(PAIR_BUILD)/place/place.odb: $(PAIR_BUILD)/place/inputs.sha256
	$(call pnr_run,flow/pair_place.tcl,$(@D),$(pair_place_env))
	@cat $(@D)/reports/summary.txt

# CLOCK TRUNK
pair-cts: $(PAIR_BUILD)/cts/cts.odb

pair_cts_inputs := $(PAIR_BUILD)/place/place.odb flow/pair_cts.tcl $(PAIR_SDC) $(PAIR_SETTINGS)
$(PAIR_BUILD)/cts/inputs.sha256: $(pair_cts_inputs) FORCE
	$(call flow_stamp,$(pair_cts_inputs) $(pair_macro_views),$(TOOL_VERSIONS))

pair_cts_env := STAGE_OUT=$(PAIR_BUILD)/cts STAGE_IN=$(PAIR_BUILD)/place/place.odb STAGE_SDC=$(PAIR_SDC) \
    $(pair_views_env)
$(PAIR_BUILD)/cts/cts.odb: private FLOW_THREADS := $(PAIR_THREADS)
$(PAIR_BUILD)/cts/cts.odb: $(PAIR_BUILD)/cts/inputs.sha256
	$(call pnr_run,flow/pair_cts.tcl,$(@D),$(pair_cts_env))
	@cat $(@D)/reports/summary.txt

# ROUTING
# The stage writes its database at global routing before the detailed route starts.
pair-route: $(PAIR_BUILD)/route/route.odb

pair_route_inputs := $(PAIR_BUILD)/cts/cts.odb flow/pair_route.tcl $(PAIR_SDC) $(PAIR_SETTINGS)
$(PAIR_BUILD)/route/inputs.sha256: $(pair_route_inputs) FORCE
	$(call flow_stamp,$(pair_route_inputs) $(pair_macro_views),threads=$(PAIR_THREADS) $(TOOL_VERSIONS))

pair_route_env := STAGE_OUT=$(PAIR_BUILD)/route STAGE_IN=$(PAIR_BUILD)/cts/cts.odb STAGE_SDC=$(PAIR_SDC) \
    STAGE_ROUTE_THREADS=$(PAIR_THREADS) $(pair_views_env)
$(PAIR_BUILD)/route/route.odb: private FLOW_THREADS := $(PAIR_THREADS)
$(PAIR_BUILD)/route/route.odb: $(PAIR_BUILD)/route/inputs.sha256
	$(call pnr_run_until,flow/pair_route.tcl,$(@D),$(pair_route_env),$(PAIR_ROUTE_SECONDS))
	@cat $(@D)/reports/summary.txt

# FILL, CHECKS AND OUTPUTS
pair-finish: $(PAIR_BUILD)/final/$(PAIR_TOP).def

pair_finish_inputs := $(PAIR_BUILD)/route/route.odb flow/pair_finish.tcl $(PAIR_SDC) $(PAIR_SETTINGS)
$(PAIR_BUILD)/final/inputs.sha256: $(pair_finish_inputs) FORCE
	$(call flow_stamp,$(pair_finish_inputs) $(pair_macro_views),$(TOOL_VERSIONS))

pair_finish_env := STAGE_OUT=$(PAIR_BUILD)/final STAGE_IN=$(PAIR_BUILD)/route/route.odb STAGE_SDC=$(PAIR_SDC) \
    STAGE_TOP=$(PAIR_TOP) $(pair_views_env)
$(PAIR_BUILD)/final/$(PAIR_TOP).def: private FLOW_THREADS := $(PAIR_THREADS)
$(PAIR_BUILD)/final/$(PAIR_TOP).def: $(PAIR_BUILD)/final/inputs.sha256
	$(call pnr_run,flow/pair_finish.tcl,$(@D),$(pair_finish_env))
	@cat $(@D)/reports/summary.txt

# GDS
# The macro's GDS carries its own copies of the standard cells and SRAMs, whose shapes the merge
# would add twice to the kit's. A copy with those cells emptied goes into the merge instead.
pair-gds: $(PAIR_BUILD)/final/$(PAIR_TOP).gds

pair_gds_inputs := $(PAIR_BUILD)/final/$(PAIR_TOP).def scripts/strip_kit_cells.py
$(PAIR_BUILD)/final/gds_inputs.sha256: $(pair_gds_inputs) FORCE
	$(call flow_stamp,$(pair_gds_inputs) $(PAIR_MACRO_LEF) $(PAIR_MACRO_GDS),)

pair_kit_gds := $(GDS_CELLS)
pair_macro_copy := $(PAIR_BUILD)/final/$(FLOW_TOP)_cells.gds
$(PAIR_BUILD)/final/$(PAIR_TOP).gds: GDS_LEFS += $(abspath $(PAIR_MACRO_LEF))
$(PAIR_BUILD)/final/$(PAIR_TOP).gds: GDS_CELLS += $(abspath $(pair_macro_copy))
$(PAIR_BUILD)/final/$(PAIR_TOP).gds: $(PAIR_BUILD)/final/gds_inputs.sha256
	python3 scripts/strip_kit_cells.py --macro $(PAIR_MACRO_GDS) --kit $(pair_kit_gds) --out $(pair_macro_copy)
	$(call gds_merge,$(PAIR_BUILD)/final/$(PAIR_TOP).def,$(PAIR_TOP),$@)

# PICTURES
pair-pictures: $(PAIR_BUILD)/final/$(PAIR_TOP).def
	PICTURE_DEF=$< PICTURE_OUT=$(PAIR_BUILD)/final PICTURE_MACRO_LEF=$(PAIR_MACRO_LEF) \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pair_picture.tcl > $(PAIR_BUILD)/final/picture.log 2>&1

# HOLD CELLS OF THE RING
# Their count, area, power and the delay that they add to the input paths at the slow corner
pair-ring-cost: $(PAIR_BUILD)/final/$(PAIR_TOP).def
	@mkdir -p $(PAIR_BUILD)/ring
	$(call timing_run,scripts/ring_cost.tcl,$(PAIR_BUILD)/ring/ring_cost.log,RING_OUT=$(PAIR_BUILD)/ring \
	    RING_DATABASE=$(PAIR_BUILD)/final/$(PAIR_TOP).odb RING_SDC=$(PAIR_SDC) \
	    RING_SPEF=$(PAIR_BUILD)/final/$(PAIR_TOP).spef $(pair_views_env),2)
	@cat $(PAIR_BUILD)/ring/ring_cost.txt

pair-clean:
	rm -rf $(PAIR_BUILD)/floorplan $(PAIR_BUILD)/pdn $(PAIR_BUILD)/place $(PAIR_BUILD)/cts $(PAIR_BUILD)/route \
	    $(PAIR_BUILD)/final
