#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=0
step() {
    echo "== $*"
    steps=$((steps + 1))
}

# REFERENCE MODEL
step "model self-tests"
make model-test

# The committed vectors must be what the generator writes today.
step "generated cases match the generator"
rm -rf build/ci/cases
python3 model/gen_cases.py --out build/ci/cases > build/ci/cases.log
diff -r -q tests/cases build/ci/cases --exclude README.rst

# FUNCTION CHECKS
# A run with --only ends partial at best, so partial passes. A failed check exits 1 and stops CI.
function_checks() {
    local log=$3.log
    signoff run "$1" --only "$2" -j 8 --out "$3" 2>&1 | tee "$log"
    if ! grep '^SIGNOFF ' "$log" | tail -1 | grep -q '^SIGNOFF PARTIAL'; then
        echo "function checks of $1 did not end partial"
        exit 1
    fi
}
# Release 2.1's copy: the patches applied, its vectors written and the locked cases unchanged
step "patched copy of release 2.1"
make eco-model-test
step "function checks of stap_165_eco"
function_checks signoff/stap_165_eco.toml lock,design,bench,coverage,mutants build/ci/stap_eco_function
step "function checks of stap_pair_165_eco"
function_checks signoff/stap_pair_165_eco.toml lock,design,bench,coverage,mutants build/ci/pair_eco_function

# FILL SHADOW MONITOR AND FLOOR RELEASE FAULTS
# The monitor must pass every macro case of the copy and stop late_enable on each faulty copy,
# and each floor release fault must fail a release case.
step "fill shadow monitor and its faults on the copy"
make eco-shadow-fault
step "floor release faults"
make eco-release-fault

# LAYOUT THROUGH PLACEMENT
step "flow through detailed placement"
make place
step "floorplan and scan check"
make check-floorplan

# The floorplan check must refuse an SRAM turned by 90 degrees (FS made W in the DEF).
step "floorplan check refuses a turned SRAM"
rotated=build/ci/rotated_sram.def
sed -E '/^ *- u_mask\.u_sram RM_/ s/\) FS ;/) W ;/' build/stap/floorplan/floorplan.def > $rotated
if cmp -s build/stap/floorplan/floorplan.def $rotated; then
    echo "no SRAM turned in $rotated"
    exit 1
fi
if python3 scripts/check_floorplan.py --floorplan $rotated > build/ci/rotated_sram.log 2>&1; then
    echo "the floorplan check passed a turned SRAM"
    exit 1
fi
if ! grep -q '^FAIL ' build/ci/rotated_sram.log || grep -q '^Traceback' build/ci/rotated_sram.log; then
    cat build/ci/rotated_sram.log
    echo "the floorplan check ended on a turned SRAM without naming a fault"
    exit 1
fi
grep '^FAIL ' build/ci/rotated_sram.log

# EQUIVALENCE OF THE PLACED NETLIST
step "placed netlist equals the RTL"
make equiv-place

# PAIR
step "synthesis of the pair"
make synth-pair

# EARLY SIGN-OFF
# An early run can reach no more than a partial verdict, so that is the pass.
early() {
    local log=$3.log
    signoff run "$1" --early "$2" --out "$3" 2>&1 | tee "$log"
    if ! grep '^SIGNOFF ' "$log" | tail -1 | grep -q '^SIGNOFF PARTIAL'; then
        echo "early sign-off of $1 did not end partial"
        exit 1
    fi
}
step "early sign-off of stap_165"
early signoff/stap_165.toml build/stap/place/place.def build/ci/stap_early
step "early sign-off of stap_pair_165"
early signoff/stap_pair_165.toml build/stap_pair/synth/stap_pair.v build/ci/pair_early

echo "$steps passed, 0 failed"
