#!/bin/sh
# Runs a gate-level bench on poppy from an unknown start: netlist_sim.sh FILELIST TOP LOG
# Timing checks and paths are off (-nospecify), which also drives the cell models' delayed
# inputs straight from their pins.
set -eu
filelist=$1 top=$2 log=$3
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --seed 1 > "$log" 2>&1
