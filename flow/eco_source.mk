ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src

.PHONY: eco-source eco-model-test eco-bench eco-shadow eco-shadow-fault

# PATCHED COPY
# The tracked files of the frozen folders, every patch of eco/ applied in name order, and the
# vectors that the patched generator writes into the copy. The patches of eco/faults/ stay out.
eco_folders := rtl model tb tests scripts
eco_patches := $(sort $(wildcard eco/*.patch))
eco_source_inputs := $(shell git ls-files $(eco_folders)) $(eco_patches) flow/eco_source.mk

eco-source: $(ECO_BUILD)/src.log

$(ECO_BUILD)/src.sha256: $(eco_source_inputs) FORCE
	$(call flow_stamp,$(eco_source_inputs),)

# The copy is built beside its place and moved there only when complete, so that a failed
# patch or generator run leaves no copy that looks finished. Other stages start this rule
# too, so a lock keeps two builds of the copy from running at once.
$(ECO_BUILD)/src.log: $(ECO_BUILD)/src.sha256
	exec 9> $(ECO_BUILD)/src.lock; flock 9; set -e; \
	if [ $@ -nt $< ]; then echo "$(ECO_SOURCE) was built meanwhile"; exit 0; fi; \
	rm -rf $(ECO_SOURCE).new; \
	mkdir -p $(ECO_SOURCE).new; \
	git ls-files -z $(eco_folders) | xargs -0 cp --parents -t $(ECO_SOURCE).new; \
	for patch in $(eco_patches); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SOURCE).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	done; \
	find $(ECO_SOURCE).new/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -r {} +; \
	(cd $(ECO_SOURCE).new && python3 model/gen_cases.py) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }; \
	rm -rf $(ECO_SOURCE); \
	mv $(ECO_SOURCE).new $(ECO_SOURCE); \
	mv $@.new $@
	tail -1 $@

# MODEL AND BENCHES OF THE COPY
# The patched model's self-tests, every case of the copy at TAPS 2, then every macro case
# written afresh at TAPS 3 and 4.
eco-model-test: $(ECO_BUILD)/src.log
	cd $(ECO_SOURCE)/model && python3 -m unittest -q test_arith test_rules

eco-bench: eco-model-test
	cd $(ECO_SOURCE) && tb/run.sh
	cd $(ECO_SOURCE) && scripts/taps_bench.sh --taps 3 --taps 4

# FILL SHADOW MONITOR
# Every macro case of the copy with the monitor bound into the DUT, then each patch of
# eco/faults/ on a copy of the RTL, where the monitor's assertion must stop the run of
# late_enable, the case of an element enabled while the others run.
eco_faults := $(sort $(wildcard eco/faults/*.patch))

eco-shadow: $(ECO_BUILD)/src.log
	cd $(ECO_SOURCE) && scripts/shadow_bench.sh

eco-shadow-fault: eco-shadow
	test -n "$(eco_faults)"
	set -e; for patch in $(eco_faults); do \
	    copy=$(ECO_BUILD)/fault/$$(basename $$patch .patch); \
	    echo "fault copy $$copy"; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/scripts $$copy/; \
	    ln -s ../../src/tests $$copy/tests; \
	    patch -d $$copy -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	    (cd $$copy && scripts/shadow_bench.sh --fault late_enable); \
	done
