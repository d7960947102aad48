#!/bin/bash
set -u

usage="usage: scripts/review_cases.sh

Runs the directed cases of the design review findings R10 to R13 on the RTL,
then each on a copy of the RTL that has the fault of its finding put back.
Every case must pass on the RTL and fail on its faulty copy. A case runs at
the default TAPS 2 from tests/cases, or at the TAPS of its entry from cases
that the model writes for that TAPS. Everything goes to build/review/."

cd "$(dirname "$0")/.."
if [ $# -gt 0 ]; then
  echo "$usage"
  [ "$1" = -h ] || [ "$1" = --help ]
  exit $?
fi

root=build/review
rm -rf "$root"
mkdir -p "$root"

default_taps=2    # the RTL's and tests/cases' size

# FAULTS
# case, TAPS, file, sed expression that puts the fault back
faults=(
  "preguard_elements|2|rtl/stap_mask.sv|s/\(ahead_det\[e\] *= ram_read_data\)\[3\*e\]/\1[0]/"
  "fill_boundary|2|rtl/stap_lane.sv|s/hist_blank\[0\] <= slot_blank;/hist_blank[0] <= slot_blank \& ~slot_fill;/; s/hist_skip\[0\] <= slot_skip;/hist_skip[0] <= slot_skip \& ~slot_fill;/"
  "disabled_writes|2|rtl/stap_lane.sv|s/\.wr_valid     (cfg_wr_valid),/.wr_valid     (cfg_wr_valid \& (en_prog | en_act)),/"
  "reference_latency|2|rtl/stap.sv|s/if (TAPS == 2) begin : g_output_slot/if (TAPS == 0) begin : g_output_slot/"
)

# BUILD
# build NAME TAPS RTL_FOLDER: a bench binary at TAPS against the RTL in RTL_FOLDER
build() {
  scripts/bench_at_taps.sh "$2" "$root/$1" "$3"
}

# run NAME CASE CASES_ROOT: prints PASS or FAIL from the bench's verdict
run() {
  local name=$1 case=$2 cases=$3
  local log=$root/$name/$case.log
  "$root/$name/obj/stap_tb" +case="$case" +cases="$cases" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -v -e '^- ' -e '^\s*$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo PASS
  elif [ "$verdict" = "BENCH FAIL" ]; then
    echo FAIL
  else
    echo "NO VERDICT"
  fi
}

# CASES AND RTL BENCH AT EACH TAPS
# Cases at another TAPS than the default are written by the model.
declare -A cases_at
for entry in "${faults[@]}"; do
  IFS='|' read -r case taps _ <<< "$entry"
  cases_at[$taps]=tests/cases
done
for taps in "${!cases_at[@]}"; do
  if [ "$taps" != "$default_taps" ]; then
    cases_at[$taps]=$root/cases_$taps
    if ! python3 model/gen_cases.py --taps "$taps" --out "$root/cases_$taps" \
        preguard_elements fill_boundary disabled_writes reference_latency \
        > "$root/cases_$taps.log" 2>&1; then
      cat "$root/cases_$taps.log"
      exit 1
    fi
  fi
  build "rtl_$taps" "$taps" rtl || exit 1
done

# RTL AND FAULTY COPIES
failed=0
for entry in "${faults[@]}"; do
  IFS='|' read -r case taps file expression <<< "$entry"
  cases=${cases_at[$taps]}

  good=$(run "rtl_$taps" "$case" "$cases")

  copy=$root/fault_$case/rtl
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  sed -i "$expression" "$copy/$(basename "$file")"
  if cmp -s "$file" "$copy/$(basename "$file")"; then
    echo "$case: the fault was not put into $file"
    failed=$((failed + 1))
    continue
  fi
  build "fault_$case" "$taps" "$copy" || exit 1
  bad=$(run "fault_$case" "$case" "$cases")

  if [ "$good" = PASS ] && [ "$bad" = FAIL ]; then
    printf '%-20s TAPS %s  RTL PASS  faulty copy FAIL\n' "$case" "$taps"
    grep -m 2 '^ERROR' "$root/fault_$case/$case.log"
  else
    printf '%-20s TAPS %s  RTL %s  faulty copy %s  (expected PASS and FAIL)\n' \
      "$case" "$taps" "$good" "$bad"
    failed=$((failed + 1))
  fi
done

echo "$(( ${#faults[@]} - failed )) of ${#faults[@]} cases pass on the RTL and fail on their fault"
[ $failed -eq 0 ]
