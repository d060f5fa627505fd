#!/bin/sh
# Runs the simulator on a file list with a top module, in four states, from the current folder.
# Usage: tools/simulate.sh FILELIST TOP [+PLUSARG ...]
set -eu
list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify --seed 1 --threads "${THREADS:-2}" \
  --build-threads "${THREADS:-2}" "$@"
