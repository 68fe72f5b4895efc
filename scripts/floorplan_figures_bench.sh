#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
log=${1:-$root/build/signoff/mre_top/bench/run.test=workload.log}
if [ ! -r "$log" ]; then
  echo "FAIL no bench log $log"
  echo "floorplan_figures_bench: FAIL"
  exit 1
fi

# The workload run prints one FIGURE line per figure (FIGURE NAME VALUE)
# and ends with BENCH PASS. Latency is at most 13 cycles, and four copies
# and one descriptor are taken every cycle.
awk -v source="$log" '
  /^BENCH PASS/ { passed = 1 }
  /^BENCH FAIL/ { printf "FAIL the run failed at line %d: %s\n", FNR, $0; failed = 1 }
  /^FIGURE/ {
    if (NF != 3 || $3 !~ /^[0-9]+(\.[0-9]+)?$/) {
      printf "FAIL unparsed line %d: %s\n", FNR, $0
      failed = 1
      next
    }
    if ($2 in value) {
      printf "FAIL figure %s given twice, again at line %d\n", $2, FNR
      failed = 1
    }
    value[$2] = $3
  }
  END {
    if (!passed) {
      print "FAIL no BENCH PASS line"
      failed = 1
    }
    name[1] = "latency_cycles";        bound[1] = 13; sense[1] = "max"
    name[2] = "copies_per_cycle";      bound[2] = 4;  sense[2] = "min"
    name[3] = "descriptors_per_cycle"; bound[3] = 1;  sense[3] = "min"
    printf "%-24s %10s  %s\n", "figure", "measured", "specification"
    for (i = 1; i <= 3; i++) {
      if (!(name[i] in value)) {
        printf "%-24s %10s  %s %s\n", name[i], "missing", (sense[i] == "max" ? "at most" : "at least"), bound[i]
        failed = 1
        continue
      }
      met = (sense[i] == "max") ? (value[name[i]] <= bound[i]) : (value[name[i]] >= bound[i])
      printf "%-24s %10s  %s %s%s\n", name[i], value[name[i]], (sense[i] == "max" ? "at most" : "at least"), bound[i], (met ? "" : ", missed")
      if (!met) failed = 1
    }
    print "bench figures from " source
    if (failed) {
      print "floorplan_figures_bench: FAIL"
      exit 1
    }
    print "floorplan_figures_bench: pass"
  }
' "$log"
