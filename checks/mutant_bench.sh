#!/bin/sh
# Bench run against a mutant

name=$1
test=$2
out=$3
mkdir -p "$out"

level=$(python3 checks/mutant_rtl.py list | awk -v name="$name" '$1 == name { print $2 }')
design=$(python3 checks/mutant_rtl.py list | awk -v name="$name" '$1 == name { print $3 }')
if [ -z "$level" ]; then
  echo "FAIL bench: no mutant $name"
  exit 1
fi

# Read the level's bench from its design file
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if ! printf '%s\n' "$listed" | grep -qx -- "+test=$test"; then
  echo "FAIL bench: +test=$test is not a run of the $level bench in $design"
  exit 1
fi
models=""
for model in models/*.sv; do
  models="$models $model"
done

# Write the unmutated and the mutated sources
python3 checks/mutant_rtl.py "$name" "$out/golden" --golden > /dev/null || exit 1
python3 checks/mutant_rtl.py "$name" "$out/mutant" || exit 1

# Run the bench on both, as sign-off runs it, at a 1 ns clk period
for side in golden mutant; do
  echo "bench: +test=$test on the $side $level RTL, log in $out/$side.log"
  # shellcheck disable=SC2086,SC2046
  $SIM $SIM_FLAGS "$KIT_SEQ_MODELS" $models $(cat "$out/$side/files.txt") -Itb/model -Itb $bench_files \
    $SIM_TOP "$bench_top" "+test=$test" +period_ns=1 > "$out/$side.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL bench: the simulation of the $side RTL ended with code $status"
    exit 1
  fi
  grep -E '^(ERROR|BENCH)' "$out/$side.log" | head -n 4
done

# Judge the two runs
if ! grep -q '^BENCH PASS' "$out/golden.log"; then
  echo "FAIL bench: +test=$test does not pass on the unmutated RTL"
  exit 1
fi
if grep -q '^BENCH PASS' "$out/mutant.log"; then
  echo "FAIL bench: +test=$test passes on mutant $name, which survives it"
  exit 1
fi
if ! grep -q '^BENCH FAIL' "$out/mutant.log"; then
  echo "FAIL bench: the run on mutant $name ended without a verdict"
  exit 1
fi
echo "PASS bench: +test=$test kills mutant $name and passes on the unmutated RTL"
