SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/pair.mk
include flow/handoff.mk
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
	@echo "make synth                 synthesis of the macro (build/stap)"
	@echo "make synth-units           a synthesis that keeps every module, for the size table"
	@echo "make floorplan place       floorplan, scan flops, grid and placement of the macro"
	@echo "make check-floorplan       placed macro against the floorplan and scan targets"
	@echo "make cts route finish gds  back-end stages of the macro"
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
	@echo "make signoff               release 1.1's database, the ECO on it, the project's checks and the sign-off runs"
	@echo "make power-table           power by part, unit and register group from the ECO'd macro's sign-off run"
	@echo "make release               the ECO's hand-off views and the release runs, after make signoff"
	@echo "make eco-gds               the ECO from the patched synthesis to the ECO'd GDS (build/stap_eco)"
	@echo "make eco-checks eco-pair   views and checks of the ECO'd macro, and the pair built on it"
	@echo "make eco-pictures          the ECO'd layout with the patch and the spares marked"
	@echo "make signoff-1.1 release-1.1  release 1.1's own sign-off and release runs"
	@echo "make eco-source eco-bench eco-shadow-fault  release 1.2 copy in build/eco/src, its benches and its fill shadow check"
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
# Release 1.2 is an ECO on release 1.1's routed database: make rebuilds that database from the
# frozen sources and checks it against release 1.1's DEF, applies the ECO, and signs off the
# ECO'd macro and the pair built on it. The macro runs first, because the pair's run needs the
# macro's pass. Release 1.1's own sign-off stays available as signoff-1.1 and release-1.1.
.PHONY: signoff own-checks power-table release signoff-1.1 own-checks-1.1 release-1.1
own-checks: eco-base eco-gds eco-frozen-list
	$(MAKE) eco-checks eco-bench eco-shadow-fault
	$(MAKE) views equiv-final
	$(MAKE) eco-pair

signoff: own-checks
	signoff run signoff/stap_eco.toml -j 8 --out build/signoff/stap_eco
	$(MAKE) eco-power-table
	signoff run signoff/stap_pair_eco.toml -j 8 --out build/signoff/stap_pair_eco

power-table: eco-power-table

# RELEASE
# Sign-off at its release bars, on the build of 'make signoff'. A release allows no row in
# signoff/pending or tb/pending.
release: eco-handoff
	signoff run signoff/stap_eco.toml -j 8 --release --out build/signoff/stap_eco_release
	signoff run signoff/stap_pair_eco.toml -j 8 --release --out build/signoff/stap_pair_eco_release

# RELEASE 1.1
own-checks-1.1: gds views
	$(MAKE) scan-flush scan-flush-fault reset-x taps-bench review-cases check-views check-views-fault check-abstract check-abstract-fault \
	    clock-report tree-report equiv-final
	$(MAKE) pair-gds pair-ring-cost synth-units
	$(MAKE) flat-pair

signoff-1.1: own-checks-1.1
	signoff run signoff/stap.toml -j 8 --out build/signoff/stap
	$(MAKE) power-table-1.1
	signoff run signoff/stap_pair.toml -j 8 --out build/signoff/stap_pair

power-table-1.1:
	python3 scripts/power_table.py --tsv build/signoff/stap/power/instances.tsv --netlist $(FLOW_BUILD)/final/$(FLOW_TOP).v \
	    --top $(FLOW_TOP) --min-mw 0.1 > build/signoff/stap/power_table.rst
	head -14 build/signoff/stap/power_table.rst

release-1.1: handoff
	signoff run signoff/stap.toml -j 8 --release --out build/signoff/stap_release
	signoff run signoff/stap_pair.toml -j 8 --release --out build/signoff/stap_pair_release
