#!/usr/bin/env bash
# Books memory for one detailed route, after waiting for room beside those already running.
set -euo pipefail

# A booking belongs to the calling process and lapses when it ends. The
# router's memory grows with its threads, and two of the larger routes
# side by side overran the machine (runs/r30), so a route waits until the
# bookings of live routes and its own fit the budget.
need=${1:?usage: route_slot.sh GIGABYTES}
owner=$PPID
slots=${ROUTE_SLOTS:?}
total=$(awk '/^MemTotal:/ {print int($2 / 1048576)}' /proc/meminfo)
budget=${ROUTE_MEMORY_GB:-$((total - 3))}
if [ "$need" -gt "$budget" ]; then
  echo "route_slot: $need GB needed, but only $budget GB may go to detailed routes" >&2
  exit 1
fi
mkdir -p "$slots"

waited=0
while true; do
  exec 9>"$slots/.lock"
  flock 9
  booked=0
  for slot in "$slots"/*; do
    [ -f "$slot" ] || continue
    pid=${slot##*/}
    if kill -0 "$pid" 2>/dev/null; then
      booked=$((booked + $(cat "$slot")))
    else
      rm -f "$slot"
    fi
  done
  if [ $((booked + need)) -le "$budget" ]; then
    echo "$need" >"$slots/$owner"
    flock -u 9
    echo "route_slot: $need GB booked for process $owner after waiting $waited s, beside $booked GB, of $budget GB"
    exit 0
  fi
  flock -u 9
  sleep 30
  waited=$((waited + 30))
done
