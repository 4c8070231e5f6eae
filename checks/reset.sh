#!/bin/sh
# Reset X check

level=$1
out=$2
shift 2
mkdir -p "$out"

# Simulate from an unknown start
echo "reset: $level from its RTL${RESET_PERIOD_NS:+ at $RESET_PERIOD_NS ns}, log in $out/run.log"
models=""
for model in models/*.sv; do
  models="$models $model"
done
# shellcheck disable=SC2086
$SIM $SIM_FLAGS $SIM_GATE_FLAGS +incdir+checks "+define+RESET_DESIGN=\"reset_$level.svh\"" "$KIT_SEQ_MODELS" \
  $models "$@" checks/reset_x_tb.sv $SIM_TOP reset_x_tb ${RESET_PERIOD_NS:+"+period_ns=$RESET_PERIOD_NS"} > "$out/run.log" 2>&1
status=$?
grep -E '^(reset:|FAIL|ERROR)' "$out/run.log"
if [ $status -ne 0 ]; then
  echo "FAIL reset: the simulation of $level ended with code $status"
  exit 1
fi
if ! grep -q '^reset: every control output is known' "$out/run.log"; then
  echo "FAIL reset: the simulation of $level ended without a verdict"
  exit 1
fi
