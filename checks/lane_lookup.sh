#!/bin/sh
# Lookup latency at the lane pins of the top

design=$1
out=$2
period=$3
bound=${4:-9}
mkdir -p "$out"

# Read the bench and the sources from the design file
files=$(python3 - "$design" <<'PY'
import glob, json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(path for pattern in design["files"] for path in sorted(glob.glob(pattern))))
PY
)
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
models=""
for model in models/*.sv; do
  models="$models $model"
done

# Run the workload with a monitor on every lane's lookup pins
echo "lane_lookup: the workload of $bench_top at $period ns, log in $out/run.log"
# shellcheck disable=SC2086
$SIM $SIM_FLAGS "$KIT_SEQ_MODELS" $models $files -Itb/model -Itb $bench_files checks/lane_lookup_monitor.sv \
  $SIM_TOP "$bench_top" +test=workload "+period_ns=$period" > "$out/run.log" 2>&1
status=$?
grep -E '^(lane_lookup:|FIGURE|BENCH)' "$out/run.log"

# Judge the lanes
# The workload need not reach the map-cache's worst contention, so the bound is also judged on the map-cache's
# worst lookup at its own pins, as its bench records it, plus the cycles that the link adds.
cache_bound=$(awk -F, '$1 == "ovp_map_cache" && $2 == "bench_lookup_latency_cycles" { print $3 }' runs/signoff.csv)
if [ -z "$cache_bound" ]; then
  echo "FAIL lane_lookup: runs/signoff.csv has no ovp_map_cache bench_lookup_latency_cycles"
  exit 1
fi
failed=0
worst=0
link=0
if grep -q '^lane_lookup: rst_n acted' "$out/run.log"; then
  echo "FAIL lane_lookup: rst_n acted during the workload"
  failed=1
fi
for lane in 0 1 2 3; do
  line=$(grep "^lane_lookup: lane $lane," "$out/run.log")
  if [ -z "$line" ]; then
    echo "FAIL lane_lookup: lane $lane has no paired lookups"
    failed=1
    continue
  fi
  requests=$(echo "$line" | sed -E 's/.*, ([0-9]+) requests.*/\1/')
  at_lane=$(echo "$line" | sed -E 's/.*worst ([0-9]+) cycles at the lane pins.*/\1/')
  at_link=$(echo "$line" | sed -E 's/.*link (-?[0-9]+) cycles.*/\1/')
  if [ "$requests" -eq 0 ]; then
    echo "FAIL lane_lookup: lane $lane saw no request"
    failed=1
  fi
  if [ "$at_lane" -gt "$bound" ]; then
    echo "FAIL lane_lookup: lookup latency of $at_lane cycles at lane $lane, over the bound of $bound"
    failed=1
  fi
  if [ $((cache_bound + at_link)) -gt "$bound" ]; then
    echo "FAIL lane_lookup: the link of lane $lane adds $at_link cycles to the map-cache's worst of $cache_bound, over the bound of $bound"
    failed=1
  fi
  [ "$at_lane" -gt "$worst" ] && worst=$at_lane
  [ "$at_link" -gt "$link" ] && link=$at_link
done
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log" || grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "FAIL lane_lookup: the workload did not pass (code $status)"
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS lane_lookup: at $period ns the workload's worst lookup is $worst cycles at the lane pins, the links add $link, and the map-cache's worst of $cache_bound plus the links is $((cache_bound + link)) of $bound"
