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
failed=0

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
# The sources are those of scripts/flat_timing.sh, except that an estimate
# comes from each level's clock tree database (4_cts unless CLOCK_STAGE
# names a later one). The top alone is timed against the slice's views of
# the same stage, or of the slice's hand-off variant for the final
# databases, or those in CLOCK_SLICE_VIEWS. Views from a slice
# without its tree put the whole register load on the clock pin (3.2 pF
# at 3_place), which leaves the top's arrivals there meaningless.
declare -A netlist spef_slow spef_fast ready
case $source in
  signoff)
    for level in top slice; do
      out_name=FLAT_${level^^}_OUT
      out=${!out_name:-$root/build/signoff/mre_$level}
      netlist[$level]=$out/layout/final.v
      spef_slow[$level]=$(corner_spef "$out/parasitics" SS WC)
      spef_fast[$level]=$(corner_spef "$out/parasitics" FF BC)
    done
    view_stage=${FINAL_SLICE_VARIANT:?}
    ;;
  final)
    declare -A variant=([top]=${FINAL_TOP_VARIANT:?} [slice]=${FINAL_SLICE_VARIANT:?})
    for level in top slice; do
      results=$root/build/flow_$level/results/asap7/mre_$level/${variant[$level]}
      netlist[$level]=$results/6_final.v
      spef_slow[$level]=$results/6_final.spef
      spef_fast[$level]=$results/6_final.spef
    done
    view_stage=${variant[slice]}
    ;;
  estimate)
    stage=${CLOCK_STAGE:-4_cts}
    view_stage=$stage
    for level in top slice; do
      odb=$root/build/flow_$level/results/asap7/mre_$level/base/$stage.odb
      rm -f "$work/mre_$level.$stage.v" "$work/mre_$level.$stage.estimate.spef" "$work/netlist_${level}_$stage.log"
      if [ ! -r "$odb" ]; then
        echo "FAIL no database $odb"
        failed=1
        continue
      fi
      FLAT_ODB=$odb FLAT_OUT=$work FLOW_HOME=$flow_home \
        timeout $limit openroad -exit -no_init -threads 2 "$root/scripts/flat_timing_netlist.tcl" > "$work/netlist_${level}_$stage.log" 2>&1 &
    done
    wait
    for level in top slice; do
      log=$work/netlist_${level}_$stage.log
      if [ -r "$log" ] && ! grep -q '^flat_timing_netlist:' "$log"; then
        echo "FAIL netlist of mre_$level not written, see $log"
        failed=1
      fi
      netlist[$level]=$work/mre_$level.$stage.v
      spef_slow[$level]=$work/mre_$level.$stage.estimate.spef
      spef_fast[$level]=${spef_slow[$level]}
    done
    ;;
  *)
    echo "usage: scripts/clock_report.sh [signoff|final|estimate]"
    exit 2
    ;;
esac
slice_view_folder=${CLOCK_SLICE_VIEWS:-$root/build/flow_slice/views/$view_stage}

for level in top slice; do
  ready[$level]=1
  for file in $(printf "%s\n" "${netlist[$level]}" "${spef_slow[$level]}" "${spef_fast[$level]}" | sort -u); do
    if [ ! -r "$file" ]; then
      echo "FAIL no file $file"
      ready[$level]=0
    fi
  done
done
[ "${ready[top]}" = 1 ] || failed=1
[ "${ready[slice]}" = 1 ] || failed=1

sta_run() {
  local level=$1 corner=$2
  local top_spef_name="spef_$corner[top]" slice_spef_name="spef_$corner[slice]"
  CLOCK_LEVEL=$level CLOCK_CORNER=$corner FLAT_WORK=$work FLOW_HOME=$flow_home \
    CLOCK_TOP_NETLIST=${netlist[top]} CLOCK_SLICE_NETLIST=${netlist[slice]} \
    CLOCK_TOP_SPEF=${!top_spef_name} CLOCK_SLICE_SPEF=${!slice_spef_name} \
    CLOCK_SLICE_VIEW=$slice_view_folder/mre_slice_$corner.lib \
    timeout $limit sta -no_init -no_splash -exit -threads 1 "$root/scripts/clock_report.tcl" > "$work/clock_report_${level}_$corner.log" 2>&1
  if [ $? -eq 124 ]; then
    echo "FAIL $level $corner stopped after $limit s" >> "$work/clock_report_${level}_$corner.log"
  fi
}

# STA RUNS
# The levels first, four at a time on one thread each, then the flat design.
started=$(date +%s)
runs=()
for level in mre_slice mre_top; do
  short=${level#mre_}
  [ "${ready[$short]}" = 1 ] || continue
  for corner in slow fast; do
    sta_run $level $corner &
    runs+=("$level $corner")
  done
done
wait
if [ "${ready[top]}" = 1 ] && [ "${ready[slice]}" = 1 ]; then
  for corner in slow fast; do
    sta_run flat $corner &
    runs+=("flat $corner")
  done
  wait
fi
elapsed=$(( $(date +%s) - started ))

# SUMMARY
for run in "${runs[@]}"; do
  read -r level corner <<< "$run"
  log=$work/clock_report_${level}_$corner.log
  echo
  grep -E '^(FAIL|clock_report: .*parasitics)' "$log"
  sed -n '/^clk arrival at/,/^clock_report: /p' "$log" | grep -v '^clock_report: '
  if ! grep -q "^clock_report: $level $corner done" "$log"; then
    echo "FAIL $level $corner, see $log"
    failed=1
  fi
done
echo
echo "clock_report ($source): ${#runs[@]} sta runs in $elapsed s; logs in $work/clock_report_LEVEL_CORNER.log"
if [ ${#runs[@]} -ne 6 ]; then
  echo "FAIL ${#runs[@]} of 6 sta runs made"
  failed=1
fi
if [ $failed -ne 0 ]; then
  echo "clock_report: FAIL"
  exit 1
fi
echo "clock_report: pass"
