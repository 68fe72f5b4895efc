#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
source=${1:-signoff}
work=${FLAT_WORK:-$root/build/ms}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$work"

# An sta run that goes past an hour is stopped, and its report then fails
# for want of its last line.
limit=${MEASURE_TIMEOUT:-3600}

fail() {
  echo "FAIL $*"
  echo "flat_timing: FAIL"
  exit 1
}

# Sign-off names its corners after the kit's Liberty files (SS, FF), and
# the flow calls them WC and BC.
corner_spef() {
  local folder=$1 name
  shift
  for name in "$@"; do
    if [ -r "$folder/$name.spef" ]; then
      echo "$folder/$name.spef"
      return
    fi
  done
  echo "$folder/$1.spef"
}

# INPUTS
# signoff: the final netlist and the SPEF of each corner from each level's
# sign-off run. final: the flow's final netlist and SPEF, which serves both
# corners because the kit has one set of extraction rules. estimate:
# netlists written from a database of each level, with parasitics estimated
# from placement (3_place unless FLAT_STAGE, FLAT_TOP_STAGE or
# FLAT_SLICE_STAGE names another).
declare -A netlist spef_slow spef_fast
case $source in
  signoff)
    for level in top slice; do
      out_name=FLAT_${level^^}_OUT
      out=${!out_name:-$root/build/signoff/mre_$level}
      netlist[$level]=$out/layout/final.v
      spef_slow[$level]=$(corner_spef "$out/parasitics" SS WC)
      spef_fast[$level]=$(corner_spef "$out/parasitics" FF BC)
    done
    clocks=propagated
    ;;
  final)
    declare -A variant=([top]=${FINAL_TOP_VARIANT:?} [slice]=${FINAL_SLICE_VARIANT:?})
    for level in top slice; do
      results=$root/build/flow_$level/results/asap7/mre_$level/${variant[$level]}
      netlist[$level]=$results/6_final.v
      spef_slow[$level]=$results/6_final.spef
      spef_fast[$level]=$results/6_final.spef
    done
    clocks=propagated
    ;;
  estimate)
    top_stage=${FLAT_TOP_STAGE:-${FLAT_STAGE:-3_place}}
    slice_stage=${FLAT_SLICE_STAGE:-${FLAT_STAGE:-3_place}}
    for level in top slice; do
      stage_name=${level}_stage
      odb=$root/build/flow_$level/results/asap7/mre_$level/base/${!stage_name}.odb
      [ -r "$odb" ] || fail "no database $odb"
    done
    for level in top slice; do
      stage_name=${level}_stage
      odb=$root/build/flow_$level/results/asap7/mre_$level/base/${!stage_name}.odb
      rm -f "$work/mre_$level.${!stage_name}.v" "$work/mre_$level.${!stage_name}.estimate.spef"
      FLAT_ODB=$odb FLAT_OUT=$work FLOW_HOME=$flow_home \
        timeout $limit openroad -exit -no_init -threads 2 "$root/scripts/flat_timing_netlist.tcl" > "$work/netlist_${level}_${!stage_name}.log" 2>&1 &
    done
    wait
    for level in top slice; do
      stage_name=${level}_stage
      log=$work/netlist_${level}_${!stage_name}.log
      grep '^flat_timing_netlist:' "$log" || fail "netlist of mre_$level not written, see $log"
      netlist[$level]=$work/mre_$level.${!stage_name}.v
      spef_slow[$level]=$work/mre_$level.${!stage_name}.estimate.spef
      spef_fast[$level]=${spef_slow[$level]}
    done
    # A propagated clock means nothing on a level that has no tree yet.
    if [[ ${top_stage:0:1} -ge 4 && ${slice_stage:0:1} -ge 4 ]]; then
      clocks=propagated
    else
      clocks=ideal
    fi
    ;;
  *)
    echo "usage: scripts/flat_timing.sh [signoff|final|estimate]"
    exit 2
    ;;
esac

missing=0
for level in top slice; do
  for file in $(printf "%s\n" "${netlist[$level]}" "${spef_slow[$level]}" "${spef_fast[$level]}" | sort -u); do
    if [ ! -r "$file" ]; then
      echo "FAIL no file $file"
      missing=1
    fi
  done
done
[ $missing -eq 0 ] || fail "inputs of the $source source missing"

# STA RUNS
# One sta run for each mode and corner, four at a time on one thread each.
started=$(date +%s)
declare -A sta_runs
for mode in func shift; do
  for corner in slow fast; do
    spef_name=spef_$corner
    top_spef_name="$spef_name[top]"
    slice_spef_name="$spef_name[slice]"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_CLOCKS=$clocks FLAT_WORK=$work FLOW_HOME=$flow_home \
      FLAT_TOP_NETLIST=${netlist[top]} FLAT_SLICE_NETLIST=${netlist[slice]} \
      FLAT_TOP_SPEF=${!top_spef_name} FLAT_SLICE_SPEF=${!slice_spef_name} \
      timeout $limit sta -no_init -no_splash -exit -threads 1 "$root/scripts/flat_timing.tcl" > "$work/flat_timing_${mode}_$corner.log" 2>&1 &
    sta_runs[$mode.$corner]=$!
  done
done
declare -A status
for run_name in "${!sta_runs[@]}"; do
  wait ${sta_runs[$run_name]}
  status[$run_name]=$?
done
elapsed=$(( $(date +%s) - started ))

# SUMMARY
failed=0
for mode in func shift; do
  for corner in slow fast; do
    log=$work/flat_timing_${mode}_$corner.log
    if [ ${status[$mode.$corner]} -eq 124 ]; then
      echo "FAIL $mode $corner stopped after $limit s"
    fi
    if ! grep -q "^flat_timing: $mode $corner done" "$log"; then
      grep -E '^(FAIL|Error)' "$log" | head -5
      echo "FAIL $mode $corner, see $log"
      failed=1
    fi
  done
done

parasitics=$(grep -ho 'parasitics [a-z].*, clocks' "$work"/flat_timing_*.log | sort -u | sed 's/^parasitics //; s/, clocks$//')
echo
echo "flat timing of mre_top with four mre_slice copies ($source), $elapsed s"
echo "parasitics: ${parasitics:-unknown}; clocks: $clocks"
printf "%-6s %10s %10s %10s %10s %10s  %s\n" mode "setup SS" "TNS SS" "hold FF" "TNS FF" "hold SS" "worst across a slice boundary: setup SS; hold FF"
negative=()
for mode in func shift; do
  slow=$(grep "^RESULT $mode slow " "$work/flat_timing_${mode}_slow.log" 2>/dev/null)
  fast=$(grep "^RESULT $mode fast " "$work/flat_timing_${mode}_fast.log" 2>/dev/null)
  cross_setup=$(grep "^RESULT_CROSS $mode slow setup " "$work/flat_timing_${mode}_slow.log" 2>/dev/null | awk '{print $5 " " $8}')
  cross_hold=$(grep "^RESULT_CROSS $mode fast hold " "$work/flat_timing_${mode}_fast.log" 2>/dev/null | awk '{print $5 " " $8}')
  if [ -z "$slow" ] || [ -z "$fast" ] || [ -z "$cross_setup" ] || [ -z "$cross_hold" ]; then
    printf "%-6s %10s\n" $mode "no result"
    failed=1
    continue
  fi
  read -r _ _ _ _ setup_wns _ setup_tns _ hold_slow _ <<< "$slow"
  read -r _ _ _ _ _ _ _ _ hold_wns _ hold_tns <<< "$fast"
  printf "%-6s %10s %10s %10s %10s %10s  %s; %s\n" $mode "$setup_wns" "$setup_tns" "$hold_wns" "$hold_tns" "$hold_slow" "$cross_setup" "$cross_hold"
  for item in "setup_SS $setup_wns" "hold_FF $hold_wns" "hold_SS $hold_slow"; do
    read -r check slack <<< "$item"
    if ! [[ $slack =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL $mode $check slack '$slack' is not a number"
      failed=1
    elif [ $clocks = ideal ] && [ ${check%_*} = hold ]; then
      continue
    elif awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
      negative+=("$mode $check $slack")
    fi
  done
done
echo "slacks in ps; logs in $work/flat_timing_MODE_CORNER.log"
if [ $clocks = ideal ]; then
  echo "clocks are ideal before the trees, so hold is not judged"
fi

if [ ${#negative[@]} -gt 0 ]; then
  printf "negative slack: %s\n" "${negative[@]}"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: pass"
