#!/usr/bin/env bash
# Equivalence of a netlist against the RTL

set -euo pipefail

level=$1
top=$2
netlist=$3
black_boxes=$4
shift 4
rtl_files=("$@")
root=$(pwd)

# Work in the real folder
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so the job runs under the
# resolved build folder with its inputs one folder below.
work=$(realpath -m "$root/build")/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $level, netlist $netlist, in $work"

library_flags=()
for library in $EQUIV_LIBS; do
  library_flags+=(--lib "$library")
done
box_flags=()
for box in $black_boxes; do
  box_flags+=(--blackbox "$box")
done

# Take the scan outputs off both sides
# A netlist from the layout has its chains stitched, so scan_out no longer matches the RTL's tied outputs.
scan=0
if grep -q 'SDFH' "$netlist"; then
  scan=1
fi
port_flags=()
if [ "$scan" = 1 ]; then
  echo "equiv: scan cells found, comparing with scan_en at 0 and without scan_out"
  port_flags+=(--remove-port scan_out)
  python3 - "$netlist" "$work/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit(f"equiv: {top} has no port scan_out")
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit(f"equiv: found {count} declarations of scan_out")
# Drop the assignments that tied the port to the chain ends, which would drive the wire a second time.
text = re.sub(r'^\s*assign\s+scan_out\b[^;]*;\n', '', text, flags=re.M)
open(target, 'w').write(text)
EOF
else
  cp "$netlist" "$work/in/net.v"
fi

# Write the reference
echo "equiv: writing the reference"
gatesyn ref --top "$top" "${library_flags[@]}" "${box_flags[@]}" "${port_flags[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]/#/$root/}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; echo "equiv: reference failed"; exit 1; }

# Copy the synthesis stages as hints
if [ -d "$root/build/$level/synth/stages" ]; then
  cp -r "$root/build/$level/synth/stages" "$work/in/stages"
fi

# Write the job
# Both clocks are listed, so the pulse rule is off and crossings are left to the sign-off crossing check.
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
  if [ "$scan" = 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: ${EQUIV_THREADS:-4}"
  echo "budget_wall_s: ${EQUIV_WALL_SECONDS:-3600}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Run the check
# Only exit 0 is a pass; 2 (no answer) fails like a difference.
echo "equiv: running the check"
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
tail -n 5 "$work/run.log"
if [ "$status" != 0 ]; then
  echo "equiv: $level FAILED (exit $status), see $work/run.log"
  exit 1
fi
echo "equiv: $level passed"
