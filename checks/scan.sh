#!/bin/sh
# Scan shift check

level=$1
def=$2
out=$3
mkdir -p "$out"

# Count the chains and write the netlist
echo "scan: $level from $def"
if ! LEVEL=$level CHECK_DEF=$def CHECK_OUT=$out openroad -exit -no_init -no_splash checks/scan_chains.tcl \
  > "$out/chains.log" 2>&1; then
  grep -E '^(FAIL|Error|\[ERROR)' "$out/chains.log" || tail -n 20 "$out/chains.log"
  echo "FAIL scan: the chains of $level could not be counted"
  exit 1
fi
grep -E '^(chain|scan: net)' "$out/chains.log"

# Shift through every chain
models=""
partitions=""
for model in models/*.sv; do
  models="$models $model"
done
if [ "$level" = taiko_ovp ]; then
  partitions=$out/scan_partitions.sv
fi
echo "scan: shifting in the simulator, log in $out/shift.log"
# shellcheck disable=SC2086
$SIM $SIM_FLAGS $SIM_GATE_FLAGS +incdir+$out "$CHECK_CELLS" $models $partitions "$out/netlist.v" \
  checks/scan_shift_tb.sv $SIM_TOP scan_shift_tb > "$out/shift.log" 2>&1
status=$?
grep -E '^(scan:|PASS|FAIL|ERROR)' "$out/shift.log"
if [ $status -ne 0 ]; then
  echo "FAIL scan: the simulation of $level ended with code $status"
  exit 1
fi
if ! grep -q '^scan: all [0-9]* chains shift' "$out/shift.log"; then
  echo "FAIL scan: the simulation of $level ended without a verdict"
  exit 1
fi
