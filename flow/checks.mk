CHECKS_BUILD ?= build/dft

.PHONY: scan-flush scan-flush-fault reset-x reset-x-rtl

# SCAN CHAINS
# Every chain of the final netlist is flushed, with the lengths that the stitch wrote.
scan-flush: $(FLOW_BUILD)/final/$(FLOW_TOP).def
	python3 scripts/scan_flush.py --netlist $(FLOW_BUILD)/final/$(FLOW_TOP).v \
	    --chains $(FLOW_BUILD)/place/scan_chains.rpt --out $(CHECKS_BUILD)/scan_flush

# A copy of the netlist whose first clock gate has its test enable tied low must fail, and the
# bench must name that gate as shut.
scan-flush-fault: $(FLOW_BUILD)/final/$(FLOW_TOP).def
	@mkdir -p $(CHECKS_BUILD)/scan_flush_fault
	status=0; python3 scripts/scan_flush.py --netlist $(FLOW_BUILD)/final/$(FLOW_TOP).v \
	    --chains $(FLOW_BUILD)/place/scan_chains.rpt --out $(CHECKS_BUILD)/scan_flush_fault --fault shut:0 \
	    > $(CHECKS_BUILD)/scan_flush_fault/result.txt || status=$$?; cat $(CHECKS_BUILD)/scan_flush_fault/result.txt; \
	test $$status -eq 1 && grep -q '^ERROR clock gate' $(CHECKS_BUILD)/scan_flush_fault/result.txt \
	    && echo "the shut clock gate was caught"

# RESET FROM UNKNOWN
reset-x-rtl:
	scripts/reset_x.sh --out $(CHECKS_BUILD)/reset_x_rtl

reset-x: reset-x-rtl $(FLOW_BUILD)/synth/$(FLOW_TOP).v
	scripts/reset_x.sh --netlist $(FLOW_BUILD)/synth/$(FLOW_TOP).v --out $(CHECKS_BUILD)/reset_x_synth

# BENCH AT TAPS 3 AND 4
# The sizes besides the default TAPS 2: the model writes the cases at each TAPS,
# and a copy of the bench sets its TAPS.
.PHONY: taps-bench
taps-bench:
	scripts/taps_bench.sh

# REVIEW CASES
# Each directed case of the second review must pass on the RTL and fail on a
# copy of the RTL with the fault of its finding.
.PHONY: review-cases
review-cases:
	scripts/review_cases.sh

# FILL SHADOW MONITOR
# Every macro case with the monitor bound into the DUT, then each patch of tb/faults/ on a
# copy of rtl/, tb/ and scripts/, where an assertion of the monitor must stop the run of
# late_enable. The copies read the cases of the tree through a link.
shadow_faults := $(sort $(wildcard tb/faults/*.patch))

.PHONY: shadow shadow-fault
shadow:
	scripts/shadow_bench.sh

shadow-fault: shadow
	test -n "$(shadow_faults)"
	set -e; for patch in $(shadow_faults); do \
	    copy=build/shadow/fault/$$(basename $$patch .patch); \
	    echo "fault copy $$copy"; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r rtl tb scripts $$copy/; \
	    ln -s $(CURDIR)/tests $$copy/tests; \
	    patch -d $$copy -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	    (cd $$copy && scripts/shadow_bench.sh --fault late_enable); \
	done
