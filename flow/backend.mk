# Detailed routing takes eight threads. The deadline only stops a route that does not converge.
BACKEND_ROUTE_THREADS := 8
BACKEND_ROUTE_SECONDS ?= 5400

.PHONY: cts route clock-eco finish gds pictures-final backend-clean

# CLOCK TREE
cts: $(FLOW_BUILD)/cts/cts.odb

cts_inputs := $(FLOW_BUILD)/place/place.odb flow/cts.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(FLOW_BUILD)/cts/inputs.sha256: $(cts_inputs) FORCE
	$(call flow_stamp,$(cts_inputs),$(TOOL_VERSIONS))

cts_env := STAGE_OUT=$(FLOW_BUILD)/cts STAGE_IN=$(FLOW_BUILD)/place/place.odb STAGE_SDC=$(FLOW_SDC)
$(FLOW_BUILD)/cts/cts.odb: $(FLOW_BUILD)/cts/inputs.sha256
	$(call pnr_run,flow/cts.tcl,$(@D),$(cts_env))
	@cat $(@D)/reports/summary.txt

# ROUTING
# The stage stops at global routing if that leaves overflow, and writes its database there
# before the detailed route starts.
route: $(FLOW_BUILD)/route/route.odb

route_inputs := $(FLOW_BUILD)/cts/cts.odb flow/route.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(FLOW_BUILD)/route/inputs.sha256: $(route_inputs) FORCE
	$(call flow_stamp,$(route_inputs),threads=$(BACKEND_ROUTE_THREADS) $(TOOL_VERSIONS))

route_env := STAGE_OUT=$(FLOW_BUILD)/route STAGE_IN=$(FLOW_BUILD)/cts/cts.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_ROUTE_THREADS=$(BACKEND_ROUTE_THREADS)
$(FLOW_BUILD)/route/route.odb: $(FLOW_BUILD)/route/inputs.sha256
	$(call pnr_run_until,flow/route.tcl,$(@D),$(route_env),$(BACKEND_ROUTE_SECONDS))
	@cat $(@D)/reports/summary.txt

# PORT CLOCKS ON THE EXTRACTED LAYOUT
# The early port flops' clock buffers are sized against the routed layout's extraction, and the
# nets of any buffer that changed are routed again.
clock-eco: $(FLOW_BUILD)/clock_eco/route.odb

clock_eco_inputs := $(FLOW_BUILD)/route/route.odb flow/clock_eco.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(FLOW_BUILD)/clock_eco/inputs.sha256: $(clock_eco_inputs) FORCE
	$(call flow_stamp,$(clock_eco_inputs),threads=$(BACKEND_ROUTE_THREADS) $(TOOL_VERSIONS))

clock_eco_env := STAGE_OUT=$(FLOW_BUILD)/clock_eco STAGE_IN=$(FLOW_BUILD)/route/route.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_ROUTE_THREADS=$(BACKEND_ROUTE_THREADS)
$(FLOW_BUILD)/clock_eco/route.odb: $(FLOW_BUILD)/clock_eco/inputs.sha256
	$(call pnr_run,flow/clock_eco.tcl,$(@D),$(clock_eco_env))
	@cat $(@D)/reports/port_clocks.txt | head -3

# FILL, CHECKS AND OUTPUTS
finish: $(FLOW_BUILD)/final/$(FLOW_TOP).def

finish_inputs := $(FLOW_BUILD)/clock_eco/route.odb flow/finish.tcl flow/backend.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
$(FLOW_BUILD)/final/inputs.sha256: $(finish_inputs) FORCE
	$(call flow_stamp,$(finish_inputs),$(TOOL_VERSIONS))

finish_env := STAGE_OUT=$(FLOW_BUILD)/final STAGE_IN=$(FLOW_BUILD)/clock_eco/route.odb STAGE_SDC=$(FLOW_SDC) \
    STAGE_TOP=$(FLOW_TOP)
$(FLOW_BUILD)/final/$(FLOW_TOP).def: $(FLOW_BUILD)/final/inputs.sha256
	$(call pnr_run,flow/finish.tcl,$(@D),$(finish_env))
	@cat $(@D)/reports/summary.txt

# GDS
gds: $(FLOW_BUILD)/final/$(FLOW_TOP).gds

$(FLOW_BUILD)/final/$(FLOW_TOP).gds: $(FLOW_BUILD)/final/$(FLOW_TOP).def
	$(call gds_merge,$<,$(FLOW_TOP),$@)

# PICTURES
pictures-final: $(FLOW_BUILD)/final/$(FLOW_TOP).def
	PICTURE_DEF=$< PICTURE_OUT=$(FLOW_BUILD)/final \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/final/picture.log 2>&1

backend-clean:
	rm -rf $(FLOW_BUILD)/cts $(FLOW_BUILD)/route $(FLOW_BUILD)/clock_eco $(FLOW_BUILD)/final
