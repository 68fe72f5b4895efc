#!/usr/bin/env bash
# Runs each check of the test command, keeps going past a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out/status"

# A step writes its status and time to a file, so that groups can run side by side.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  echo "$? $((SECONDS - start))" >"$out/status/$name"
}

# FUNCTION
# Sign-off exits 0 for PASS, OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
function_group() {
  step top_function signoff run signoff/mre_top.toml --only lock,design,bench,mutants,coverage --out "$out/top_function" -j 3 &
  step slice_function signoff run signoff/mre_slice.toml --only lock,design,bench,mutants,coverage --out "$out/slice_function" -j 3
  wait
  # The model predicts the traced run of the top's bench.
  step crosscheck /usr/bin/python3 model/crosscheck.py "$out/top_function/bench/run.test=police,trace.log"
}

# SLICE THROUGH GLOBAL PLACEMENT
# A clean build with the macro, constraint and supply checks, then the
# floorplan and scan targets and the early sign-off on that database.
ci_odb=build/flow_slice/results/asap7/mre_slice/ci/3_3_place_gp.odb
slice_group() {
  step slice_flow make ci-flow
  step slice_floorplan make slice-check-floorplan CHECK_PLACED="$PWD/$ci_odb" KEEPOUT_ROWS_ONLY=1
  step slice_early signoff run signoff/mre_slice.toml --early "$ci_odb" --out "$out/slice_early"
}

# TOP NETLIST
# The top is synthesized against the placed slice's views, and its netlist
# gets the early sign-off.
top_group() {
  step top_netlist make top-netlist
  step macros make check-macros
  step top_early signoff run signoff/mre_top.toml --early build/flow_top/results/asap7/mre_top/base/1_2_yosys.v -D slice_stage=3_place -D slice_lef_stage=3_place --out "$out/top_early"
}

step lock signoff lock
step model /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model
function_group &
slice_group &
top_group &
wait

# SUMMARY
passed=0
failed=0
for name in lock model top_function slice_function crosscheck slice_flow slice_floorplan slice_early top_netlist macros top_early; do
  if [ ! -f "$out/status/$name" ]; then
    echo "FAIL  $name did not run"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds <"$out/status/$name"
  if [ "$status" -eq 0 ]; then
    echo "PASS  $name ($seconds s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($seconds s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
