#!/bin/bash
set -u

usage="usage: scripts/taps_bench.sh [--taps N]... [CASE...]

Runs tb/stap_tb.sv under Verilator with the DUT built at TAPS 3 and 4, the
sizes besides the default 2 that tb/run.sh runs, or at each --taps given,
against cases that the model writes for that TAPS. The cases named, or every
single-macro case of tests/cases, are written afresh by model/gen_cases.py.
Everything goes to build/taps/TAPS/."

cd "$(dirname "$0")/.."

# OPTIONS
taps_values=()
cases=()
while [ $# -gt 0 ]; do
  case "$1" in
    --taps) taps_values+=("$2"); shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) cases+=("$1"); shift ;;
  esac
done
[ ${#taps_values[@]} -eq 0 ] && taps_values=(3 4)
if [ ${#cases[@]} -eq 0 ]; then
  for folder in tests/cases/*/; do
    name=$(basename "$folder")
    [[ $name == pair_* ]] || cases+=("$name")
  done
fi
for taps in "${taps_values[@]}"; do
  if ! [[ $taps =~ ^[2-4]$ ]]; then
    echo "TAPS must be 2, 3 or 4, not $taps" >&2
    exit 2
  fi
done

begin=$SECONDS
passed=0
failed=0
for taps in "${taps_values[@]}"; do
  root=build/taps/$taps
  logs=$root/logs
  rm -rf "$root/cases"
  mkdir -p "$root/cases" "$logs"

  # CASES FROM THE MODEL
  if ! python3 model/gen_cases.py --taps "$taps" --out "$root/cases" "${cases[@]}" \
      > "$logs/gen_cases.log" 2>&1; then
    tail -20 "$logs/gen_cases.log"
    echo "case generation at TAPS $taps failed, see $logs/gen_cases.log"
    exit 1
  fi

  # BENCH BUILD
  echo "building stap at TAPS $taps"
  start=$SECONDS
  scripts/bench_at_taps.sh "$taps" "$root" || exit 1
  echo "built in $((SECONDS - start)) s"

  # RUNS
  for name in "${cases[@]}"; do
    log=$logs/$name.log
    start=$EPOCHREALTIME
    "$root/obj/stap_tb" +cases="$root/cases" +case="$name" > "$log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { print b - a }')

    # Verilator prints its own report lines after the verdict, each starting with "- "
    verdict=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      printf 'TAPS %s  %-24s PASS %6.2f s\n' "$taps" "$name" "$seconds"
      passed=$((passed + 1))
    else
      printf 'TAPS %s  %-24s FAIL %6.2f s  see %s\n' "$taps" "$name" "$seconds" "$log"
      grep -E '^(ERROR|%Error)' "$log" | head -3
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed in $((SECONDS - begin)) s"
[ $failed -eq 0 ]
