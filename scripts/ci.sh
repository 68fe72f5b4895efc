#!/usr/bin/env bash
# Runs each check of the test command, keeps going past a failure, and ends with a count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# FUNCTION
# Sign-off exits 0 for PASS, OPEN and PARTIAL, 1 for FAIL and 2 for ERROR.
step lock signoff lock
step model /usr/bin/python3 -m pytest -q -p no:cacheprovider tests/model

start=$SECONDS
signoff run signoff/mre_top.toml --only lock,design,bench,mutants --out "$out/top_function" -j 6 >"$out/top_function.log" 2>&1 &
top_job=$!
signoff run signoff/mre_slice.toml --only lock,design,bench,mutants --out "$out/slice_function" -j 6 >"$out/slice_function.log" 2>&1
slice_status=$?
wait "$top_job"
top_status=$?
record top_function "$top_status" $((SECONDS - start))
record slice_function "$slice_status" $((SECONDS - start))

# The model predicts the traced run of the top's bench.
step crosscheck /usr/bin/python3 model/crosscheck.py "$out/top_function/bench/run.test=police,trace.log"

# FLOW
step slice_global_place make slice-global-place
step top_netlist make top-netlist
step check_macros make check-macros
step check_flow make slice-check-flow
step check_floorplan make slice-check-floorplan
step slice_early signoff run signoff/mre_slice.toml --early build/flow_slice/results/asap7/mre_slice/base/3_3_place_gp.odb --out "$out/slice_early"
step top_early signoff run signoff/mre_top.toml --early build/flow_top/results/asap7/mre_top/base/1_2_yosys.v --out "$out/top_early"

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
