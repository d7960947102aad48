#!/bin/bash
set -u

usage="usage: tb/run.sh [--sim verilator|COMMAND] [--period NS] [CASE...]

Runs the cases named, or every folder in tests/cases. A case pair_NAME runs on
stap_pair_tb with +case=NAME. --sim COMMAND runs the event-driven simulator
COMMAND in place of Verilator. COMMAND takes a file list, a top, a build
folder and the plusargs (tools/simulate.sh is the event-driven simulator's).
Builds and logs go to build/bench/."

cd "$(dirname "$0")/.."

# OPTIONS
sim=verilator
period=7.2727
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sim) sim=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done
if [ ${#cases[@]} -eq 0 ]; then
  for folder in tests/cases/*/; do
    cases+=("$(basename "$folder")")
  done
fi

build=build/bench
logs=$build/logs/$(basename "$sim")
mkdir -p "$logs"

# VERILATOR BUILD
declare -A built
build_top() {
  local top=$1
  local folder=$build/verilator/$top
  [ -n "${built[$top]:-}" ] && return 0
  echo "building $top"
  mkdir -p "$folder"
  local begin=$SECONDS
  if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal \
      -f "tb/$top.f" --top-module "${top}_tb" -Mdir "$folder" -o "$top" \
      > "$logs/build_$top.log" 2>&1; then
    tail -20 "$logs/build_$top.log"
    echo "build of $top failed, see $logs/build_$top.log"
    exit 1
  fi
  built[$top]=1
  echo "built $top in $((SECONDS - begin)) s"
}

# RUNS
failed=0
for name in "${cases[@]}"; do
  top=stap
  arg=$name
  if [[ $name == pair_* ]]; then
    top=stap_pair
    arg=${name#pair_}
  fi
  log=$logs/$name.log

  if [ "$sim" = verilator ]; then
    build_top "$top"
    start=$EPOCHREALTIME
    "$build/verilator/$top/$top" +case="$arg" +period_ns="$period" > "$log" 2>&1
  else
    start=$EPOCHREALTIME
    "$sim" "tb/$top.f" "${top}_tb" "$build/$(basename "$sim")" +case="$arg" +period_ns="$period" \
      > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { print b - a }')

  # Verilator prints its own report lines after the verdict, each starting with "- "
  verdict=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ' ' -)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-24s PASS %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    printf '%-24s FAIL %6.2f s  see %s\n' "$name" "$seconds" "$log"
    grep -E '^(ERROR|%Error)' "$log" | head -3
    failed=$((failed + 1))
  fi
done

echo "$((${#cases[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
