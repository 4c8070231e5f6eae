#!/usr/bin/env bash
# Equivalence of a written mutant with sign-off's own

set -euo pipefail

name=$1
top=$2
mutant_list=$3
signoff_netlist=$4
number=$5
root=$(pwd)

work=$(realpath -m "$root/build")/mutants/$name/match
rm -rf "$work"
mkdir -p "$work/in"
echo "mutant-match: $name against mutant $number of $signoff_netlist, in $work"

library_flags=()
for library in $EQUIV_LIBS; do
  library_flags+=(--lib "$library")
done

# Select the one mutant in sign-off's netlist
# The netlist carries every mutant of the sample behind a plusarg, so the selector becomes a constant.
python3 - "$signoff_netlist" "$work/selected.v" "$number" <<'EOF'
import re
import sys

source, target, number = sys.argv[1:]
text = open(source).read()
selector = re.search(r'module signoff_select\(output \[(\d+):0\] on\);.*?endmodule', text, re.S)
if selector is None:
    sys.exit("mutant-match: no signoff_select module in " + source)
width = int(selector.group(1)) + 1
constant = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {width}'d1 << {number};\nendmodule"
open(target, "w").write(text[:selector.start()] + constant + text[selector.end():])
EOF

# Synthesize sign-off's mutant
echo "mutant-match: synthesizing sign-off's mutant $number"
SYNTH_LIBS="$SYNTH_LIBS" SYNTH_THREADS=${EQUIV_THREADS:-4} \
  gatesyn tools/synth.tcl "$name" "$top" "$work/synth" "" "$work/selected.v" > "$work/synth.log" 2>&1 \
  || { tail -n 20 "$work/synth.log"; echo "mutant-match: synthesis failed"; exit 1; }
cp "$work/synth/synth.v" "$work/in/net.v"

# Write the reference of the written mutant
mapfile -t mutant_files < "$mutant_list"
gatesyn ref --top "$top" "${library_flags[@]}" -o "$work/in/ref.v" "${mutant_files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "mutant-match: reference failed"; exit 1; }

# Write the job
# The two mutants must agree from any power-up, so the job is the one of the synthesis check.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf 'liberty_files: [%s]\n' "$(printf "'%s', " $EQUIV_LIBS | sed 's/, $//')"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [clk, ring_clk]"
  echo "control_rule: off"
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_SECONDS:-900}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

echo "mutant-match: running the check"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict' "$work/run.log" | cut -c1-400 || tail -n 3 "$work/run.log"
if [ "$status" != 0 ]; then
  echo "mutant-match: $name differs from sign-off's mutant $number or was not decided (exit $status)"
  exit 1
fi
echo "mutant-match: $name equals sign-off's mutant $number"
