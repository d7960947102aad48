VIEWS_BUILD ?= $(FLOW_BUILD)/views
VIEWS_CORNERS := slow typ fast
VIEWS_SDC := constraints/$(FLOW_TOP)_views.sdc
VIEWS_DATABASE := $(FLOW_BUILD)/final/$(FLOW_TOP).odb
VIEWS_LIMIT_NS := 0.050    # the specification's match of models to the extracted netlist

FLAT_PAIR_BUILD ?= build/stap_pair/flat
FLAT_PAIR_NETLIST ?= $(PAIR_BUILD)/final/$(PAIR_TOP).v
FLAT_PAIR_SPEF ?= $(PAIR_BUILD)/final/$(PAIR_TOP).spef
FLAT_PAIR_INSTANCES := u_l1 u_l5
FLAT_PAIR_WEST := u_l1
FLAT_PAIR_CORNERS := slow typ fast

CLOCK_BUILD ?= $(FLOW_BUILD)/clock
TREE_BUILD ?= $(FLOW_BUILD)/trees
# The specification's insertion delay and skew over the flip-flops
CLOCK_LATENCY_LIMIT_NS ?= 2.7
CLOCK_SKEW_LIMIT_NS ?= 0.6

.PHONY: views check-views check-views-fault flat-pair $(addprefix flat-pair-,$(FLAT_PAIR_CORNERS)) \
    clock-report $(addprefix clock-report-,$(VIEWS_CORNERS)) tree-report

# HAND-OFF VIEWS
# The final database is taken as it stands. It has no rule here, so that the views never start
# the macro's own stages: 'make finish' brings it up to date first.
views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(FLOW_TOP)_$(corner).lib)

views_inputs := $(VIEWS_DATABASE) flow/views.tcl $(VIEWS_SDC) flow/backend.tcl $(FLOW_SETTINGS)
$(VIEWS_BUILD)/inputs.sha256: $(views_inputs) FORCE
	$(call flow_stamp,$(views_inputs),$(TOOL_VERSIONS))

# One session a corner. The slow one also writes the abstract and the netlist.
views_env = STAGE_OUT=$(VIEWS_BUILD) STAGE_IN=$(VIEWS_DATABASE) STAGE_TOP=$(FLOW_TOP) STAGE_CORNER=$* \
    STAGE_SDC=$(VIEWS_SDC)
$(VIEWS_BUILD)/$(FLOW_TOP)_%.lib: $(VIEWS_BUILD)/inputs.sha256
	$(call timing_run,flow/views.tcl,$(VIEWS_BUILD)/views_$*.log,$(views_env),1)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(FLOW_TOP)_$(corner).spef): \
    $(VIEWS_BUILD)/$(FLOW_TOP)_%.spef: $(VIEWS_BUILD)/$(FLOW_TOP)_%.lib ;
$(addprefix $(VIEWS_BUILD)/$(FLOW_TOP),.lef .v): $(VIEWS_BUILD)/$(FLOW_TOP)_slow.lib ;

# MODELS AGAINST THE EXTRACTED NETLIST
check-views: views
	$(call check_views_run,--views $(VIEWS_BUILD) --top $(FLOW_TOP) --sdc $(VIEWS_SDC) \
	    --limit $(VIEWS_LIMIT_NS) --out $(VIEWS_BUILD)/check)

# The check's own test: a copy of the typical model with one setup arc 80 ps late must fail.
check-views-fault: views
	status=0; $(call check_views_run,--views $(VIEWS_BUILD) --top $(FLOW_TOP) --sdc $(VIEWS_SDC) \
	    --limit $(VIEWS_LIMIT_NS) --out $(VIEWS_BUILD)/check_fault --corners typ \
	    --shift 'epoch_in[5]' setup_rising 0.080) || status=$$?; \
	test $$status -eq 1 && echo "the moved arc was caught"

# CLOCK TREE
# Insertion delay and skew over the flip-flops, and the SRAMs' lead, from the extracted netlist.
# Every corner is reported before the limits are checked.
clock-report: $(addprefix clock-report-,$(VIEWS_CORNERS))
	@cat $(foreach corner,$(VIEWS_CORNERS),$(CLOCK_BUILD)/$(corner).txt) > $(CLOCK_BUILD)/report.txt
	@cat $(CLOCK_BUILD)/report.txt
	@! grep -q 'result fail' $(CLOCK_BUILD)/report.txt

clock_env = CLOCK_CORNER=$* CLOCK_TOP=$(FLOW_TOP) CLOCK_NETLIST=$(VIEWS_BUILD)/$(FLOW_TOP).v \
    CLOCK_SPEF=$(VIEWS_BUILD)/$(FLOW_TOP)_$*.spef CLOCK_SDC=$(FLOW_SDC) CLOCK_OUT=$(CLOCK_BUILD) \
    CLOCK_LATENCY_LIMIT_NS=$(CLOCK_LATENCY_LIMIT_NS) CLOCK_SKEW_LIMIT_NS=$(CLOCK_SKEW_LIMIT_NS)
$(addprefix clock-report-,$(VIEWS_CORNERS)): clock-report-%: $(VIEWS_BUILD)/$(FLOW_TOP).v $(VIEWS_BUILD)/$(FLOW_TOP)_%.spef
	@mkdir -p $(CLOCK_BUILD)
	$(call timing_run,scripts/clock_report.tcl,$(CLOCK_BUILD)/clock_$*.log,$(clock_env),1)

# RESET AND SCAN ENABLE TREES
# Depth, arrival spread, and the reset's recovery and removal slack in both modes, from the
# extracted netlist at every corner.
TREE_RUNS := $(foreach corner,$(VIEWS_CORNERS),$(corner)_func $(corner)_shift)
tree-report: $(addprefix tree-report-,$(TREE_RUNS))
	@cat $(foreach run,$(TREE_RUNS),$(TREE_BUILD)/$(run).txt) > $(TREE_BUILD)/report.txt
	@cat $(TREE_BUILD)/report.txt
	@! grep -q 'result fail' $(TREE_BUILD)/report.txt

tree_corner = $(firstword $(subst _, ,$*))
tree_mode = $(lastword $(subst _, ,$*))
tree_env = TREE_CORNER=$(tree_corner) TREE_MODE=$(tree_mode) TREE_TOP=$(FLOW_TOP) \
    TREE_NETLIST=$(VIEWS_BUILD)/$(FLOW_TOP).v TREE_SPEF=$(VIEWS_BUILD)/$(FLOW_TOP)_$(tree_corner).spef \
    TREE_SDC=constraints/$(FLOW_TOP)_$(tree_mode).sdc TREE_OUT=$(TREE_BUILD)
$(addprefix tree-report-,$(TREE_RUNS)): tree-report-%: $(VIEWS_BUILD)/$(FLOW_TOP).v
	@mkdir -p $(TREE_BUILD)
	$(call timing_run,scripts/signal_tree_report.tcl,$(TREE_BUILD)/tree_$*.log,$(tree_env),1)

# FLAT TIMING OF THE PAIR
# Both instances from the block's netlist and parasitics, with the block's own clock trees, in the
# pair's routed netlist with its parasitics. The pair's layout is left to 'make pair-gds'. A trial
# before it may give the synthesized netlist and an empty FLAT_PAIR_SPEF, and the trunk is then ideal.
flat-pair: $(addprefix flat-pair-,$(FLAT_PAIR_CORNERS))

flat_pair_env = FLAT_CORNER=$* FLAT_VIEWS=$(VIEWS_BUILD) FLAT_BLOCK=$(FLOW_TOP) FLAT_OUT=$(FLAT_PAIR_BUILD) \
    FLAT_NETLIST=$(FLAT_PAIR_NETLIST) FLAT_SPEF=$(FLAT_PAIR_SPEF) FLAT_TOP=$(PAIR_TOP) FLAT_SDC=$(PAIR_SDC) \
    FLAT_INSTANCES="$(FLAT_PAIR_INSTANCES)" FLAT_WEST=$(FLAT_PAIR_WEST)
$(addprefix flat-pair-,$(FLAT_PAIR_CORNERS)): flat-pair-%: $(VIEWS_BUILD)/$(FLOW_TOP).v $(VIEWS_BUILD)/$(FLOW_TOP)_%.spef
	@test -f $(FLAT_PAIR_NETLIST) || { echo "$(FLAT_PAIR_NETLIST) is missing: make pair-gds"; exit 1; }
	@mkdir -p $(FLAT_PAIR_BUILD)
	$(call timing_run,scripts/flat_pair_timing.tcl,$(FLAT_PAIR_BUILD)/flat_$*.log,$(flat_pair_env),2)
	@cat $(FLAT_PAIR_BUILD)/summary_$*.txt
