#!/usr/bin/env bash
# Sequential equivalence of a mutant against the RTL

set -euo pipefail

name=$1
top=$2
mutant_list=$3
golden_list=$4
root=$(pwd)

# Work in the real folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
work=$(realpath -m "$root/build")/mutants/$name/equiv${MUTANT_TAG:+_$MUTANT_TAG}
rm -rf "$work"
mkdir -p "$work/in"
echo "mutant-equiv: $name ($top), in $work"
start=$(date +%s)

library_flags=()
for library in $EQUIV_LIBS; do
  library_flags+=(--lib "$library")
done

# Synthesize the mutant
mapfile -t mutant_files < "$mutant_list"
echo "mutant-equiv: synthesizing the mutant, ${#mutant_files[@]} files"
SYNTH_LIBS="$SYNTH_LIBS" SYNTH_THREADS=${EQUIV_THREADS:-4} \
  gatesyn tools/synth.tcl "$name" "$top" "$work/synth" "" "${mutant_files[@]}" > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; echo "mutant-equiv: $name synthesis failed"; exit 1; }
cp "$work/synth/synth.v" "$work/in/net.v"
grep -E '^Warning' "$work/synth.log" | sort | uniq -c | head -n 5 || true

# Write the reference of the unmutated RTL
mapfile -t golden_files < "$golden_list"
echo "mutant-equiv: writing the reference of the unmutated RTL, ${#golden_files[@]} files"
gatesyn ref --top "$top" "${library_flags[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
  "${golden_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "mutant-equiv: reference failed"; exit 1; }

# Write the job
# Registers are free because the mutant may hold other state than the RTL. Both sides start from the
# interface's reset, both resets held for 40 clk cycles, with scan_en and test_mode at 0 as in normal operation.
# Registers that no reset sets power up alike in both, as they do when one chip carries the change.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf 'liberty_files: [%s]\n' "$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')"
  echo "mode: ${MUTANT_MODE:-reset}"
  echo "registers: free"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  echo "control_rule: off"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: ${MUTANT_RESET_CYCLES:-40}"
  echo "unset_registers: ${MUTANT_UNSET:-coupled}"
  echo "constants: {${MUTANT_CONSTANTS:-scan_en: 0, test_mode: 0}}"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_SECONDS:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "trace_vcd: difference.vcd"
} > "$work/job.yaml"

# Run the check
# Only exit 0 proves the mutant equivalent. 1 is a difference, 2 no answer, 3 to 5 a refusal.
echo "mutant-equiv: running the check"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
seconds=$(( $(date +%s) - start ))
case $status in
  0) verdict="PROVED" ;;
  1) verdict="NOT PROVED (not equivalent)" ;;
  2) verdict="NOT PROVED (no answer)" ;;
  *) verdict="NOT PROVED (refused, exit $status)" ;;
esac
echo "$name${MUTANT_TAG:+ ($MUTANT_TAG)} $top $verdict ${seconds}s" > "$work/verdict.txt"
echo "mutant-equiv: $name $verdict in ${seconds} s, see $work/run.log"
[ "$status" = 0 ]
