#!/usr/bin/env bash
# The bench's workload test at other reorder depths: for each depth given, a copy of rtl/, model/
# and tb/ in WORK with REORDER_DEPTH set in the RTL and the model, built with Verilator and run with
# +test=workload. Prints the FIGURE lines of each depth; the bench's own limits still apply, so a
# depth below 4 ends in its BENCH FAIL on the 80-cycle gather.
#   scripts/depth_trial.sh WORK DEPTH...
set -euo pipefail
cd "$(dirname "$0")/.."
work=$1
shift
[ $# -gt 0 ] || { echo "usage: scripts/depth_trial.sh WORK DEPTH..."; exit 2; }
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
for depth in "$@"; do
  dir=$work/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl model tb "$dir/"
  sed -i "s/parameter int REORDER_DEPTH = [0-9]*/parameter int REORDER_DEPTH = $depth/" "$dir/rtl/vgu.sv"
  sed -i "s/localparam int REORDER_DEPTH = [0-9]*;/localparam int REORDER_DEPTH = $depth;/" "$dir/model/vgu_model.sv"
  grep -q "parameter int REORDER_DEPTH = $depth\b" "$dir/rtl/vgu.sv" || { echo "depth $depth: RTL not set"; exit 1; }
  grep -q "localparam int REORDER_DEPTH = $depth;" "$dir/model/vgu_model.sv" || { echo "depth $depth: model not set"; exit 1; }
  (cd "$dir" && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module vgu_tb \
    model/cells/ICGx2_ASAP7_75t_L.v model/fakeram7_128x64.sv $files > build.log 2>&1) \
    || { echo "depth $depth: Verilator build failed, see $dir/build.log"; exit 1; }
  status=0
  (cd "$dir" && timeout 600 obj_dir/Vvgu_tb +test=workload > run.log 2>&1) || status=$?
  grep -q '^FIGURE sustained_elements_per_cycle' "$dir/run.log" || { echo "depth $depth: no figures, see $dir/run.log"; exit 1; }
  echo "REORDER_DEPTH $depth (bench exit $status)"
  grep -E '^(FIGURE|BENCH FAIL)' "$dir/run.log" | sed 's/^/  /'
done
