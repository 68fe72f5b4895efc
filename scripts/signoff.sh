#!/usr/bin/env bash
# Rebuilds both levels to GDS, then runs sign-off and the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_all
rm -rf "$out"
mkdir -p "$out/status"

step() {
  bash scripts/step.sh "$out" "$@"
}

# The hand-off variants come from make (SLICE_HANDOFF, TOP_HANDOFF).
slice_final=build/flow_slice/results/asap7/mre_slice/${SLICE_HANDOFF:?}/6_final
top_final=build/flow_top/results/asap7/mre_top/${TOP_HANDOFF:?}/6_final

# LAYOUT AND SLICE SIGN-OFF
# Both levels to GDS with their ECOs, and the hand-off views. The slice's
# sign-off runs within it, once the slice's hand-off is built, and the
# top's check of levels later reads that run from build/signoff. The
# command refuses a folder that holds files it did not write, such as a
# stopped run's, so its folders are emptied first.
rm -rf build/signoff/mre_slice build/signoff/mre_top
step layout make handoff HANDOFF_GOALS=slice-signoff-step

# TOP SIGN-OFF
# The simulations need no sign-off run and go beside it; the measurements
# read the top's run.
step top_signoff signoff run signoff/mre_top.toml --out build/signoff/mre_top &
signoff_runs=$!

# OWN CHECKS
step macros tclsh scripts/check_macros.tcl $slice_final.v $top_final.v
step scan_shift_slice make scan-shift-slice
step scan_shift_top make scan-shift-top
step reset_simulation make reset-simulation
wait $signoff_runs
step flat_timing make flat-timing
step clock_report make clock-report
step floorplan_figures make floorplan-figures
step ir_cells make ir-cells

steps=(layout slice_signoff top_signoff macros scan_shift_slice scan_shift_top reset_simulation flat_timing
  clock_report floorplan_figures ir_cells)
passed=0
failed=0
for name in "${steps[@]}"; do
  if [ ! -f "$out/status/$name" ]; then
    echo "FAIL  $name, which did not run"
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
grep -h "^SIGNOFF" "$out/slice_signoff.log" "$out/top_signoff.log" 2>/dev/null

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
