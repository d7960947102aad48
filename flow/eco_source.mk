ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src

.PHONY: eco-source eco-model-test eco-bench eco-shadow eco-shadow-fault eco-release-fault
.PHONY: eco-release-mutants

# PATCHED COPY
# The tracked files of the locked folders, every patch of eco/ applied in name order, and the
# vectors that the patched generator writes into the copy. The patches of eco/faults/ stay out.
eco_folders := rtl model tb tests scripts
eco_patches := $(sort $(wildcard eco/*.patch))
eco_source_inputs := $(shell git ls-files $(eco_folders)) $(eco_patches) flow/eco_source.mk

eco-source: $(ECO_BUILD)/src.log

$(ECO_BUILD)/src.sha256: $(eco_source_inputs) FORCE
	$(call flow_stamp,$(eco_source_inputs),)

# The copy is built beside its place and moved there only when complete, so that a failed
# patch or generator run leaves no copy that looks finished. Other stages start this rule
# too, so a lock keeps two builds of the copy from running at once. The locked cases must
# come out of the patched generator byte for byte as they are in tests/cases.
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
	for folder in tests/cases/*/; do \
	    diff -r -q $$folder $(ECO_SOURCE).new/$$folder >> $@.new || { echo "$$folder differs in the copy"; exit 1; }; \
	done; \
	echo "locked cases unchanged: $$(ls -d tests/cases/*/ | wc -l)" >> $@.new; \
	rm -rf $(ECO_SOURCE); \
	mv $(ECO_SOURCE).new $(ECO_SOURCE); \
	mv $@.new $@
	tail -2 $@

# MODEL AND BENCHES OF THE COPY
# The patched model's self-tests, every case of the copy at TAPS 2 at release 2.0's clock,
# then every macro case written afresh at TAPS 3 and 4.
eco-model-test: $(ECO_BUILD)/src.log
	cd $(ECO_SOURCE)/model && python3 -m unittest -q test_arith test_rules

eco-bench: eco-model-test
	cd $(ECO_SOURCE) && tb/run.sh --period 6.0606
	cd $(ECO_SOURCE) && scripts/taps_bench.sh --taps 3 --taps 4

# FILL SHADOW MONITOR
# Every macro case of the copy with the monitor bound into the DUT, then each patch of the
# copy's tb/faults/ on a copy of its RTL, where the monitor's assertion must stop late_enable.
eco-shadow: $(ECO_BUILD)/src.log
	cd $(ECO_SOURCE) && scripts/shadow_bench.sh

eco-shadow-fault: eco-shadow
	test -n "$(wildcard $(ECO_SOURCE)/tb/faults/*.patch)"
	set -e; for patch in $(ECO_SOURCE)/tb/faults/*.patch; do \
	    copy=$(ECO_BUILD)/fault/$$(basename $$patch .patch); \
	    echo "fault copy $$copy"; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/scripts $$copy/; \
	    ln -s $(CURDIR)/$(ECO_SOURCE)/tests $$copy/tests; \
	    patch -d $$copy -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	    (cd $$copy && scripts/shadow_bench.sh --fault late_enable); \
	done

# FLOOR RELEASE FAULTS
# Each patch of eco/faults/ breaks the floor release in a copy of the patched RTL. The bench
# must run and fail at least one of the release cases there.
eco_faults := $(sort $(wildcard eco/faults/*.patch))
eco_fault_cases := floor_release_runs floor_release_noise

eco-release-fault: $(ECO_BUILD)/src.log
	test -n "$(eco_faults)"
	set -e; for patch in $(eco_faults); do \
	    copy=$(ECO_BUILD)/fault/$$(basename $$patch .patch); \
	    echo "fault copy $$copy"; \
	    rm -rf $$copy; \
	    mkdir -p $$copy; \
	    cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $$copy/; \
	    ln -s $(CURDIR)/$(ECO_SOURCE)/tests $$copy/tests; \
	    patch -d $$copy -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -s < $$patch; \
	    (cd $$copy && tb/run.sh $(eco_fault_cases)) > $$copy/bench.log 2>&1 || true; \
	    cat $$copy/bench.log; \
	    grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $$copy/bench.log || \
	        { echo "$$patch was not caught"; exit 1; }; \
	done

# FLOOR RELEASE MUTANTS
# Every mutant of the new module and of the lane's new connections, each on its own copy of
# the patched RTL. A survivor must be listed with its reason in eco/mutants_equivalent.txt.
eco-release-mutants: $(ECO_BUILD)/src.log
	python3 scripts/release_mutants.py --tree $(ECO_SOURCE) --out $(ECO_BUILD)/mutants

# RELEASE 2.0'S HELD FLOOR
# The sustained interferer on the locked model and RTL, where the release rule must fail as
# recorded and the host workaround pass, then the same stimulus on the copy, which must pass.
.PHONY: weakness-cases
weakness-cases: $(ECO_BUILD)/src.log
	python3 scripts/weakness_cases.py --release 2.0 --out build/weakness/2.0
	python3 scripts/weakness_cases.py --release 2.1 --tree $(ECO_SOURCE) --out build/weakness/2.1

# MEASUREMENTS ON THE PATCHED MODEL
# The solver's fall after a release over many noise realizations, tone frequencies and phase
# patterns at TAPS 2, 3 and 4, and the detections after a trip from a floor of zero at every
# THRESH over 1.0. Figures for the run records; neither is part of make signoff.
.PHONY: eco-adaptation-spread eco-floor-zero
eco-adaptation-spread: $(ECO_BUILD)/src.log
	set -e; for taps in 2 3 4; do \
	    python3 scripts/adaptation_spread.py $(ECO_SOURCE)/model --taps $$taps --seeds 84 --jobs 8 \
	        > $(ECO_BUILD)/adaptation_spread_taps$$taps.log; \
	    tail -4 $(ECO_BUILD)/adaptation_spread_taps$$taps.log; \
	done

eco-floor-zero: $(ECO_BUILD)/src.log
	python3 scripts/release_floor_zero.py $(ECO_SOURCE)/model > $(ECO_BUILD)/floor_zero.log
	grep -v '^  count' $(ECO_BUILD)/floor_zero.log
