#!/bin/bash
set -u
if [ $# -lt 3 ]; then
  echo "usage: tools/gate_sim.sh FILELIST TOP BUILD_FOLDER [PLUSARGS...]" >&2
  exit 2
fi
filelist=$1
top=$2
cache=$3/cache
shift 3
mkdir -p "$cache"

# Gate-level runs take the cell models without their specify blocks, whose delays are all zero.
exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps -nospecify --threads 3 \
  --cache "$cache" --build-threads 3 "$@"
