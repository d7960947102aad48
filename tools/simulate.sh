#!/bin/bash
# Runs one bench in Poppy: simulate.sh FILELIST TOP BUILD_FOLDER PLUSARGS...
set -u
filelist=$1
top=$2
cache=$3/cache
shift 3
mkdir -p "$cache"
exec poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps --cache "$cache" --build-threads 3 "$@"
