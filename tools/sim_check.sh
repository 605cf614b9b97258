#!/bin/bash
# Simulator runs of the project checks
#
#   tools/sim_check.sh [--netlist] FILELIST TOP FOLDER [PLUSARGS ...]

set -u
options=()

# Run gate netlists without the cells' timing blocks
if [ "${1:-}" = --netlist ]; then
  options+=(-nospecify)
  shift
fi
files=$1
top=$2
folder=$3
shift 3

mkdir -p "$folder/cache"
exec poppy sim -f "$files" --top "$top" --timescale 1ns/1ps --threads 1 \
  --cache "$folder/cache" "${options[@]}" "$@"
