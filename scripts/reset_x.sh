#!/bin/bash
set -u

usage="usage: scripts/reset_x.sh [--list FILELIST] [--netlist NETLIST] [--out FOLDER]

Runs tb/reset_x_tb.sv in the event-driven simulator, on the RTL of
tb/reset_x.f or of FILELIST, or with --netlist on a gate-level netlist of
stap with the kit's cell models. The run passes when its last line is
RESET X PASS."

cd "$(dirname "$0")/.."

# OPTIONS
list=tb/reset_x.f
netlist=
out=build/dft/reset_x
while [ $# -gt 0 ]; do
  case "$1" in
    --list) list=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
mkdir -p "$out"

# FILE LIST
# A netlist takes the place of the RTL, whether listed file by file or through
# tb/stap_rtl.f, and the models and the bench stay.
sim=tools/simulate.sh
if [ -n "$netlist" ]; then
  sim=tools/gate_sim.sh
  { grep -v -e '^rtl/' -e '^tb/' -e '^-f tb/stap_rtl\.f$' "$list"; echo "$netlist"; grep '^tb/' "$list"; } \
    > "$out/files.f"
  list=$out/files.f
fi

# RUN
start=$EPOCHREALTIME
"$sim" "$list" reset_x_tb "$out" > "$out/reset_x.log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')

grep -E '^(ERROR|%Error)|checks,' "$out/reset_x.log" | head -12
verdict=$(grep -v '^\s*$' "$out/reset_x.log" | tail -1)
name=${netlist:-$list}
if [ $status -eq 0 ] && [ "$verdict" = "RESET X PASS" ]; then
  echo "reset-x PASS $name in $seconds s"
else
  echo "reset-x FAIL $name in $seconds s, see $out/reset_x.log"
  exit 1
fi
