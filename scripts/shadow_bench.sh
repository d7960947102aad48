#!/bin/bash
set -u

usage="usage: scripts/shadow_bench.sh [--fault] [--seed N] [CASE...]

Builds tb/stap_tb.sv with the fill shadow monitor of tb/stap_fill_shadow.sv
bound into the DUT (file list tb/stap_shadow.f) and runs the cases named, or
every macro case of tests/cases. Every variable starts random, the SRAM
contents among them. A run passes with BENCH PASS and SHADOW PASS. With
--fault a run passes only when an assertion of the monitor stops it before
any other error. Builds and logs go to build/shadow/."

cd "$(dirname "$0")/.."

# OPTIONS
fault=0
seed=1
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fault) fault=1; shift ;;
    --seed) seed=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done
if [ ${#cases[@]} -eq 0 ]; then
  for folder in tests/cases/*/; do
    name=$(basename "$folder")
    [[ $name == pair_* ]] || cases+=("$name")
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "no case found in tests/cases" >&2
  exit 1
fi

root=build/shadow
mkdir -p "$root/logs"

# VERILATOR BUILD
# --x-initial unique lets +verilator+rand+reset+2 give each variable a random start.
echo "building stap_tb with the fill shadow monitor"
start=$SECONDS
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal --x-initial unique \
    -f tb/stap_shadow.f --top-module stap_tb -Mdir "$root/obj" -o stap_tb \
    > "$root/build.log" 2>&1; then
  tail -20 "$root/build.log"
  echo "build failed, see $root/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# RUNS
failed=0
for name in "${cases[@]}"; do
  log=$root/logs/$name.log
  "$root/obj/stap_tb" +case="$name" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  first_error=$(grep -m 1 -E '^(ERROR|%Error|.*%Error)' "$log")
  if [ $fault -eq 0 ]; then
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    shadow=$(grep -E '^SHADOW (PASS|FAIL)' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ "$shadow" = "SHADOW PASS" ] && [ -z "$first_error" ]; then
      printf '%-24s PASS  %s\n' "$name" "$(grep '^SHADOW checks' "$log" | sed 's/^SHADOW //')"
    else
      printf '%-24s FAIL  see %s\n' "$name" "$log"
      grep -E '^(ERROR|%Error|SHADOW FAIL)|%Error' "$log" | head -3
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && [[ $first_error == *"Assertion failed"*"shadow: "* ]]; then
      printf '%-24s CAUGHT  %s\n' "$name" "${first_error#*shadow: }"
    else
      printf '%-24s MISSED  exit %s, first error: %s\n' "$name" "$status" "${first_error:-none}"
      failed=$((failed + 1))
    fi
  fi
done

echo "$((${#cases[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
