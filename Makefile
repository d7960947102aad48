SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/pair.mk
include flow/handoff.mk
include flow/releases.mk
include flow/eco_source.mk
include flow/eco.mk

.PHONY: help cases bench bench-sim model-test ci

help:
	@echo "make cases                 regenerate tests/cases from the reference model"
	@echo "make model-test            arithmetic and rule self-tests of the model"
	@echo "make bench                 every bench case in Verilator"
	@echo "make bench-sim             every bench case in the event-driven simulator"
	@echo "make taps-bench            every macro case against the model at TAPS 3 and 4"
	@echo "make review-cases          directed cases of the review on the RTL and on faulty copies"
	@echo "make shadow shadow-fault   the fill shadow monitor on every macro case, and on its fault copies"
	@echo "make synth                 synthesis of the macro (build/stap)"
	@echo "make synth-units           a synthesis that keeps every module, for the size table"
	@echo "make floorplan place       floorplan, scan flops, grid and placement of the macro"
	@echo "make check-floorplan       placed macro against the floorplan and scan targets"
	@echo "make cts route finish gds  back-end stages of the macro"
	@echo "make clock-eco             the port clocks sized on the routed macro, before finish"
	@echo "make pictures pictures-final  pictures of the placed and the routed macro"
	@echo "make equiv                 equivalence of the synthesized netlist with the RTL"
	@echo "make equiv-place           equivalence of the placed netlist with the RTL"
	@echo "make equiv-final           equivalence of the routed netlist of the views with the RTL"
	@echo "make views                 abstract, netlist, parasitics and timing models of the macro"
	@echo "make check-views           timing models against the extracted netlist at every corner"
	@echo "make check-abstract        the abstract's pins, supply pins and blockages, and its pins against release 1.0"
	@echo "make clock-report          insertion delay, skew and SRAM clock lead at every corner"
	@echo "make tree-report           depth, spread, recovery and removal of the reset and scan_en trees"
	@echo "make scan-flush            shift a pattern through every scan chain of the final netlist"
	@echo "make scan-flush-fault      the flush with one clock gate held shut, which must fail"
	@echo "make reset-x               four-state reset and first edge out of reset, RTL and netlist"
	@echo "make synth-pair            synthesis of the pair with the macro as a black box"
	@echo "make pair-gds              layout of the pair from its synthesis to GDS (build/stap_pair)"
	@echo "make pair-ring-cost        hold cells of the pair's ring, with their area, power and delay"
	@echo "make flat-pair             flat timing of the pair from the macro's netlist and parasitics"
	@echo "make handoff               every hand-off view in build/handoff"
	@echo "make signoff               release 2.0 rebuilt, release 2.1's ECO, the project's checks and the sign-off runs of stap_165_eco and stap_pair_165_eco"
	@echo "make power-table           power by part, unit and register group from the macro's sign-off run"
	@echo "make release               release 2.1's hand-off views and release runs, after make signoff"
	@echo "make own-checks            the project's checks on the mainline's own layout of release 2.0"
	@echo "make release-2.0-rebuild   release 2.0's macro and pair from its own commit in build/releases/2.0, checked"
	@echo "make signoff-2.0 release-2.0  release 2.0's own make signoff and make release in its tree"
	@echo "make eco-route eco-finish  release 2.1's ECO stages: patch, mapping onto spares, routing, finish"
	@echo "make eco-leaf-hold         hold at fast of every flop on a clock leaf that took a spare flop"
	@echo "make release-1.1-rebuild   release 1.1's final DEF from its own commit in build/releases/1.1, checked against releases/"
	@echo "make release-1.2-rebuild   release 1.1's database and the ECO of release 1.2 from 1.2's commit in build/releases/1.2, checked"
	@echo "make signoff-1.1 signoff-1.2  each release's own make signoff in its tree, after its rebuild"
	@echo "make release-1.1 release-1.2  each release's own make release in its tree, after its sign-off"
	@echo "make eco-source            release 2.1's patched copy of rtl, model, tb, tests and scripts in build/eco/src"
	@echo "make eco-model-test eco-bench  the copy's model self-tests, and every case of the copy at TAPS 2, 3 and 4"
	@echo "make eco-shadow eco-shadow-fault  the fill shadow monitor on the copy, and on its fault copies"
	@echo "make eco-release-fault     the floor release cases on copies of the patched RTL with eco/faults/ applied"
	@echo "make eco-release-mutants   every mutant of the floor release on its own copy of the patched RTL, killed or listed as equivalent"
	@echo "make weakness-cases        release 2.0's held floor and its host workaround, and the same stimulus on the copy"
	@echo "make eco-adaptation-spread  the solver's fall after a release over 2,016 noise realizations at TAPS 2, 3 and 4, on the copy's model"
	@echo "make eco-floor-zero         detections after a trip from a floor of zero at every THRESH over 1.0, on the copy's model"
	@echo "make ci                    what CI runs"
	@echo "make flow-clean backend-clean pair-clean  remove the stages of the macro or the pair"

# REFERENCE MODEL AND CASES
cases:
	python3 model/gen_cases.py

model-test:
	cd model && python3 -m unittest -q test_arith test_rules

# BENCHES
bench:
	tb/run.sh

bench-sim:
	tb/run.sh --sim tools/simulate.sh

# CI
ci:
	bash scripts/ci.sh

# SIGN-OFF
# The macro runs first, because the pair's run needs the macro's pass. An own check that fails
# stops the run unless signoff/pending lists it, under its target's name, as a miss.
.PHONY: signoff own-checks eco-own-checks power-table release
# $(call own_check,TARGET)
define own_check
	$(MAKE) $(1) || { grep -q '^$(1) ' signoff/pending 2>/dev/null && echo "$(1) failed, a miss listed in signoff/pending"; }
endef

own-checks: gds views
	$(call own_check,scan-flush)
	$(call own_check,scan-flush-fault)
	$(call own_check,reset-x)
	$(call own_check,taps-bench)
	$(call own_check,review-cases)
	$(call own_check,shadow-fault)
	$(call own_check,check-views)
	$(call own_check,check-views-fault)
	$(call own_check,check-abstract)
	$(call own_check,check-abstract-fault)
	$(call own_check,clock-report)
	$(call own_check,tree-report)
	$(call own_check,equiv-final)
	$(call own_check,pair-gds)
	$(call own_check,pair-ring-cost)
	$(call own_check,synth-units)
	$(call own_check,flat-pair)

# Release 2.1: release 2.0 rebuilt in its own tree, the ECO on it, the project's checks on the
# ECO'd layout and the patched copy, then both levels.
ECO_LEVEL := $(FLOW_TOP)_$(FLOW_GRADE)_eco
ECO_PAIR_LEVEL := $(PAIR_TOP)_$(FLOW_GRADE)_eco

eco-own-checks:
	$(MAKE) eco-base
	$(MAKE) eco-gds eco-views eco-pair-gds eco-pictures eco-layers
	$(call own_check,eco-frozen-list)
	$(call own_check,eco-bench)
	$(call own_check,eco-shadow-fault)
	$(call own_check,eco-release-fault)
	$(call own_check,weakness-cases)
	$(call own_check,eco-scan-flush)
	$(call own_check,eco-scan-flush-fault)
	$(call own_check,eco-reset-x)
	$(call own_check,eco-check-views)
	$(call own_check,eco-check-views-fault)
	$(call own_check,eco-abstract)
	$(call own_check,eco-abstract-fault)
	$(call own_check,eco-clock-report)
	$(call own_check,eco-tree-report)
	$(call own_check,eco-leaf-hold)
	$(call own_check,eco-leaf-hold-fault)
	$(call own_check,eco-equiv)
	$(call own_check,eco-equiv-fault)
	$(call own_check,eco-pair)

# SIGNOFF_FLAGS=--record renews the figures of runs/signoff.csv.
signoff: eco-own-checks
	signoff run signoff/$(ECO_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_LEVEL)
	$(MAKE) eco-power-table
	signoff run signoff/$(ECO_PAIR_LEVEL).toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/$(ECO_PAIR_LEVEL)

power-table:
	python3 scripts/power_table.py --tsv build/signoff/$(FLOW_TOP)_$(FLOW_GRADE)/power/instances.tsv \
	    --netlist $(FLOW_BUILD)/final/$(FLOW_TOP).v --top $(FLOW_TOP) --min-mw 0.1 > build/signoff/$(FLOW_TOP)_$(FLOW_GRADE)/power_table.rst
	head -14 build/signoff/$(FLOW_TOP)_$(FLOW_GRADE)/power_table.rst

# RELEASE
# Sign-off at its release bars, on the build of 'make signoff'. A release allows no row in
# signoff/pending or tb/pending.
release: eco-handoff
	signoff run signoff/$(ECO_LEVEL).toml -j 8 --release --out build/signoff/$(ECO_LEVEL)_release
	signoff run signoff/$(ECO_PAIR_LEVEL).toml -j 8 --release --out build/signoff/$(ECO_PAIR_LEVEL)_release
