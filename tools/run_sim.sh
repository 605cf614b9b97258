#!/bin/bash
# Run one testbench run in Poppy, four-state
#
#   tools/run_sim.sh FILELIST TOP [PLUSARGS ...]

set -u
files=$1
top=$2
shift 2

mkdir -p build/bench/sim/cache
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 1 \
  --cache build/bench/sim/cache "$@"
