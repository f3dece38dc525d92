#!/bin/sh
# Runs an RTL or gate-level reset bench on poppy in four states, with every register and
# memory unknown at the start: reset_sim.sh FILELIST TOP LOG
set -eu
filelist=$1 top=$2 log=$3
exec poppy sim -f "$filelist" --top "$top" -nospecify --timescale 1ns/1ps \
  --threads "${SIM_THREADS:-3}" --seed 1 > "$log" 2>&1
