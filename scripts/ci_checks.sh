#!/usr/bin/env bash
# Landing checks, run from the repository root by make test
set -uo pipefail

out=build/ci
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "ok   $name"
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 30 "$out/$name.log"
    return 1
  fi
}

# the verdict line of a signoff run must be PASS, OPEN or PARTIAL
signoff_step() {
  local name=$1
  shift
  step "$name" signoff "$@" || return 1
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out/$name.log" | tail -n 1
}

step lock signoff lock || failed+=(lock)
step model python3 model/tpa_model.py --self-test || failed+=(model)
step fourstate make check-fourstate || failed+=(fourstate)

# functional sign-off of both levels, beside the flow
signoff_step function-beguine_tpa run signoff/beguine_tpa.toml --only lock,design,bench,coverage,mutants \
  --out "$out/signoff/beguine_tpa" -j 4 &
top_function=$!
signoff_step function-tpa_lane run signoff/tpa_lane.toml --only lock,design,bench,coverage,mutants \
  --out "$out/signoff/tpa_lane" -j 4 &
lane_function=$!

# top through placement on the committed lane views, then its gates, beside the lane
top_branch() {
  if step top-place make top-place NUM_CORES=4; then
    step top-flow-check make top-flow-check || echo top-flow-check >> "$out/top.failed"
    step top-floorplan-check make top-check || echo top-floorplan-check >> "$out/top.failed"
    signoff_step early-beguine_tpa run signoff/beguine_tpa.toml \
      --early build/beguine_tpa/results/asap7/beguine_tpa/base/3_place.odb \
      --out "$out/signoff/beguine_tpa.early" || echo early-beguine_tpa >> "$out/top.failed"
  else
    echo top-place >> "$out/top.failed"
  fi
}
rm -f "$out/top.failed"
top_branch &
top_place=$!

# lane through placement, then its gates
if step lane-place make lane-place NUM_CORES=4; then
  step lane-flow-check make lane-flow-check || failed+=(lane-flow-check)
  step lane-floorplan-check make lane-check || failed+=(lane-floorplan-check)
  step lane-scan-shift make check-scan-lane || failed+=(lane-scan-shift)
  step lane-slvt make check-slvt-lane || failed+=(lane-slvt)
  signoff_step early-tpa_lane run signoff/tpa_lane.toml \
    --early build/tpa_lane/results/asap7/tpa_lane/base/3_place.odb \
    --out "$out/signoff/tpa_lane.early" || failed+=(early-tpa_lane)
else
  failed+=(lane-place)
fi

wait $top_place
if [ -s "$out/top.failed" ]; then
  failed+=($(cat "$out/top.failed"))
fi
wait $top_function || failed+=(function-beguine_tpa)
wait $lane_function || failed+=(function-tpa_lane)

if [ ${#failed[@]} -gt 0 ]; then
  echo "CI FAIL: ${failed[*]}"
  exit 1
fi
echo "CI PASS"
