#!/bin/bash
# Cycle-trace comparison of two RTL revisions
#
# usage: scripts/trace_compare.sh OLD [NEW]
# OLD and NEW are git revisions; NEW defaults to the working tree. Both RTL
# copies run the same bench and cases (the working tree's) on the sustained
# workload, and every accepted record beat is compared with its cycle.
set -euo pipefail

old=$1
new=${2:-}
out=build/trace
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rm -rf $out
mkdir -p $out

# Run the workload on one RTL copy
run() {
  local label=$1 root=$2
  echo "Building $label"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY=#0 \
    --top-module contour_tracer_tb $kit/primitives.v $kit/sky130_fd_sc_hd.v tb/models/*.v \
    $(for f in $files; do echo $root/$f; done) tb/contour_tracer_tb.sv \
    --Mdir $out/$label -o tb > $out/$label.build.log 2>&1
  echo "Running $label"
  $out/$label/tb +test=workload +trace +period_ns=12.5 > $out/$label.log
  tail -1 $out/$label.log
  grep "^BEAT" $out/$label.log > $out/$label.beats || true
}

# Extract the old revision
mkdir -p $out/old_tree
git archive "$old" rtl | tar -x -C $out/old_tree
run old $out/old_tree

# Take the new revision or the working tree
if [ -n "$new" ]; then
  mkdir -p $out/new_tree
  git archive "$new" rtl | tar -x -C $out/new_tree
  run new $out/new_tree
else
  run new .
fi

# Compare beat by beat
count=$(wc -l < $out/old.beats)
if [ "$count" -eq 0 ]; then
  echo "TRACE FAIL: the old revision gave no beats"
  exit 1
fi
if cmp -s $out/old.beats $out/new.beats; then
  echo "TRACE MATCH: $count beats equal in data and cycle"
else
  echo "TRACE FAIL: first difference (line, old, new):"
  diff $out/old.beats $out/new.beats | head -4
  exit 1
fi
