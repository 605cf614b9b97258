#!/bin/bash
# Run one testbench run in Poppy, four-state
#
#   tools/run_sim.sh FILELIST TOP [PLUSARGS ...]
#   START_SEED=N START_MODULE=M   start every instance of module M from a random state drawn with seed N

set -u
files=$1
top=$2
shift 2
options=()

# Draw the design's start state instead of starting it from X
if [ -n "${START_SEED:-}" ]; then
  echo "random start state of ${START_MODULE:?} with seed $START_SEED"
  options+=(--two-state=random:$START_SEED --two-state-module "$START_MODULE")
fi

mkdir -p build/bench/sim/cache
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 1 \
  --cache build/bench/sim/cache "${options[@]}" "$@"
