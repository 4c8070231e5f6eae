#!/bin/sh
# Reset runs over core periods

design=$1
out=$2
shift 2
periods=$*
mkdir -p "$out"

# Read the bench and the sources from the design file
field() {
  python3 - "$design" "$1" "$SWEEP_RUNS" <<'EOF'
import glob, json, re, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print(" ".join(path for pattern in design["files"] for path in sorted(glob.glob(pattern))))
else:
    print("\n".join(run for run in design["bench"]["plusargs"] if re.search(sys.argv[3] or "reset", run)))
EOF
}
rtl=$(field files)
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
runs=$(field runs)
if [ -z "$rtl" ] || [ -z "$runs" ]; then
  echo "FAIL sweep: no sources or no reset runs in $design"
  exit 1
fi
models=""
for model in models/*.sv; do
  models="$models $model"
done

# List every run at every period
jobs="$out/jobs.txt"
: > "$jobs"
for period in $periods; do
  printf '%s\n' "$runs" | while read -r run; do
    name=$(printf '%s' "$run" | tr -d '+' | tr ' =' ',_')
    printf '%s|%s|%s\n' "$period" "$run" "$out/$period/$name.log" >> "$jobs"
  done
done
echo "sweep: $(wc -l < "$jobs") runs of $bench_top from $design, $SWEEP_JOBS at a time, logs in $out"

# Run them side by side
export rtl models bench_files bench_top SWEEP_PLUSARGS
# shellcheck disable=SC2016
xargs -P "$SWEEP_JOBS" -I LINE sh -c '
  period=$(echo "LINE" | cut -d"|" -f1)
  run=$(echo "LINE" | cut -d"|" -f2)
  log=$(echo "LINE" | cut -d"|" -f3)
  mkdir -p "$(dirname "$log")"
  $SIM $SIM_FLAGS "$KIT_SEQ_MODELS" $models $rtl -Itb/model -Itb $bench_files $SIM_TOP "$bench_top" \
    $run $SWEEP_PLUSARGS "+period_ns=$period" > "$log" 2>&1
  echo "$?" > "$log.status"
' < "$jobs"

# Judge each run
summary="$out/summary.txt"
: > "$summary"
failed=0
while IFS='|' read -r period run log; do
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  if [ "$status" = 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
    verdict=PASS
    reason=""
  else
    verdict=FAIL
    reason=$(grep -m 1 -E 'ERROR|error|BENCH FAIL' "$log" | cut -c1-400)
    [ -n "$reason" ] || reason="ended with code $status and no verdict"
    failed=$((failed + 1))
  fi
  printf '%-6s %-7s %-28s %s\n' "$period" "$verdict" "$run" "$reason" >> "$summary"
done < "$jobs"
cat "$summary"
total=$(wc -l < "$jobs")
if [ "$failed" -ne 0 ]; then
  echo "FAIL sweep: $failed of $total reset runs failed"
  exit 1
fi
echo "PASS sweep: $total of $total reset runs passed at core periods $periods"
