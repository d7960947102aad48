#!/bin/bash
set -u

usage="usage: scripts/bench_at_taps.sh TAPS OUT

Writes to OUT a copy of tb/stap_tb.sv with the DUT built at TAPS. The bench
itself instantiates the DUT at its default size, so the copy sets both the
bench's TAPS and the parameter on the DUT instance."

if [ $# -ne 2 ] || ! [[ $1 =~ ^[2-4]$ ]]; then
  echo "$usage" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
taps=$1
out=$2

sed -e "s/^\(\s*localparam int TAPS = \)[0-9]\+;/\1$taps;/" \
    -e "s/^\(\s*\)stap dut (/\1stap #(.TAPS($taps)) dut (/" tb/stap_tb.sv > "$out"
if [ "$(grep -c "^\s*localparam int TAPS = $taps;" "$out")" != 1 ] ||
   [ "$(grep -c "^\s*stap #(.TAPS($taps)) dut (" "$out")" != 1 ]; then
  echo "the TAPS localparam or the DUT instance of tb/stap_tb.sv was not found, TAPS $taps not applied" >&2
  exit 1
fi
