#!/bin/sh
# Runs every run of the bench on the team's four-state simulator: bench_sim.sh DESIGN_JSON OUT
set -eu
design=$1 out=$2
mkdir -p "$out"
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# SOURCES
# BENCH_DEFINES names macros that the runs define, such as the RTL-only probes.
python3 - "$design" "$out/files.f" "$out/runs.txt" "${BENCH_DEFINES:-}" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = ["tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram_32x46.sv"] + design["files"] + bench["files"]
defines = ["+define+" + name for name in sys.argv[4].split()]
open(sys.argv[2], "w").write("\n".join(defines + files) + "\n")
open(sys.argv[3], "w").write("\n".join(bench["plusargs"]) + "\n")
PY

# RUNS
# The simulator prints its own warnings after the bench's last line, so the verdict is the
# bench's last BENCH line, with the simulator's exit status.
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
  if poppy sim -f "$out/files.f" -v "$cell_models" --top dingo_l1d_tb --seed 1 $plusargs +period_ns=1.111 \
       > "$out/$name.log" 2>&1 && [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] \
       && ! grep -q '^BENCH FAIL' "$out/$name.log"; then
    echo "pass $name"
  else
    echo "FAIL $name (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done < "$out/runs.txt"
[ "$failed" -eq 0 ]
