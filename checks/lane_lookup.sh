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
failed=0
lanes=$(grep -c '^lane_lookup: lane' "$out/run.log")
if [ "$lanes" -ne 4 ]; then
  echo "FAIL lane_lookup: $lanes of 4 lanes reported"
  failed=1
fi
worst=0
for lane in 0 1 2 3; do
  line=$(grep "^lane_lookup: lane $lane," "$out/run.log")
  requests=$(echo "$line" | sed -E 's/.*, ([0-9]+) requests.*/\1/')
  unmatched=$(echo "$line" | sed -E 's/.*, ([0-9]+) unmatched.*/\1/')
  cycles=$(echo "$line" | sed -E 's/.*worst ([0-9]+) cycles.*/\1/')
  if [ -z "$line" ] || [ "${requests:-0}" -eq 0 ]; then
    echo "FAIL lane_lookup: lane $lane saw no request"
    failed=1
    continue
  fi
  if [ "$unmatched" -ne 0 ]; then
    echo "FAIL lane_lookup: lane $lane saw $unmatched responses with no request"
    failed=1
  fi
  if [ "$cycles" -gt "$bound" ]; then
    echo "FAIL lane_lookup: lookup latency of $cycles cycles at lane $lane, over the bound of $bound"
    failed=1
  fi
  [ "$cycles" -gt "$worst" ] && worst=$cycles
done
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log" || grep -q '^BENCH FAIL' "$out/run.log"; then
  echo "FAIL lane_lookup: the workload did not pass (code $status)"
  failed=1
fi
if [ $failed -ne 0 ]; then
  exit 1
fi
echo "PASS lane_lookup: worst lookup latency at the lane pins $worst cycles at $period ns, bound $bound"
