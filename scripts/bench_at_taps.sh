#!/bin/bash
set -u

usage="usage: scripts/bench_at_taps.sh TAPS FOLDER [RTL_FOLDER]

Builds tb/stap_tb.sv in Verilator with the DUT at TAPS, from the RTL in
RTL_FOLDER (default rtl), into FOLDER/obj/stap_tb. The bench instantiates the
DUT at its default size, so the copy in FOLDER sets both the bench's TAPS and
the parameter on the DUT instance. The build log is FOLDER/build.log."

if [ $# -lt 2 ] || [ $# -gt 3 ] || ! [[ $1 =~ ^[2-4]$ ]]; then
  echo "$usage" >&2
  exit 2
fi
cd "$(dirname "$0")/.."
taps=$1
folder=$2
rtl=${3:-rtl}
mkdir -p "$folder"

# BENCH COPY
sed -e "s/^\(\s*localparam int TAPS = \)[0-9]\+;/\1$taps;/" \
    -e "s/^\(\s*\)stap dut (/\1stap #(.TAPS($taps)) dut (/" tb/stap_tb.sv > "$folder/stap_tb.sv"
if [ "$(grep -c "^\s*localparam int TAPS = $taps;" "$folder/stap_tb.sv")" != 1 ] ||
   [ "$(grep -c "^\s*stap #(.TAPS($taps)) dut (" "$folder/stap_tb.sv")" != 1 ]; then
  echo "the TAPS localparam or the DUT instance of tb/stap_tb.sv was not found, TAPS $taps not applied" >&2
  exit 1
fi

# FILE LISTS
sed "s#^rtl/#$rtl/#" tb/stap_rtl.f > "$folder/stap_rtl.f"
sed -e "s#^-f tb/stap_rtl.f\$#-f $folder/stap_rtl.f#" \
    -e "s#^tb/stap_tb.sv\$#$folder/stap_tb.sv#" tb/stap.f > "$folder/stap.f"
if ! grep -qx "$folder/stap_tb.sv" "$folder/stap.f" ||
   ! grep -qx -- "-f $folder/stap_rtl.f" "$folder/stap.f"; then
  echo "tb/stap.f does not list tb/stap_tb.sv and -f tb/stap_rtl.f on lines of their own" >&2
  exit 1
fi

# VERILATOR BUILD
if ! verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal \
    -f "$folder/stap.f" --top-module stap_tb -Mdir "$folder/obj" -o stap_tb \
    > "$folder/build.log" 2>&1; then
  tail -20 "$folder/build.log"
  echo "build at TAPS $taps failed, see $folder/build.log" >&2
  exit 1
fi
