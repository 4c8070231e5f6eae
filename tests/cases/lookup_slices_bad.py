#!/usr/bin/env python3
"""Write a top with two register slices on every lookup response, and a design file that uses it."""

import argparse
import json
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the top's design file")
parser.add_argument("out_dir")
args = parser.parse_args()

out_dir = Path(args.out_dir)
out_dir.mkdir(parents=True, exist_ok=True)
design = json.loads(Path(args.design).read_text())
top_pattern = [pattern for pattern in design["files"] if pattern.endswith("rtl/top/*.sv")][0]
top_dir = Path(top_pattern).parent
source = (top_dir / "taiko_ovp.sv").read_text()

# Take the map-cache's responses onto wires of their own
fields = {"valid": 4, "hit": 4, "template": 32, "instance": 96}
for name in fields:
    source, count = re.subn(rf"(\.lookup_rsp_{name}\s+)\(lookup_rsp_{name}\)", rf"\1(link_rsp_{name})", source)
    if count != 1:
        raise SystemExit(f"the map-cache's lookup_rsp_{name} connection was not found once")

# Register each response twice before the lanes see it
slices = ["", "  // two response slices on every lookup link"]
for name, width in fields.items():
    slices.append(f"  logic [{width - 1}:0] link_rsp_{name};")
    slices.append(f"  logic [{width - 1}:0] link_rsp_{name}_slice;")
slices.append("  always_ff @(posedge clk) begin")
for name in fields:
    slices.append(f"    link_rsp_{name}_slice <= link_rsp_{name};")
    slices.append(f"    lookup_rsp_{name} <= link_rsp_{name}_slice;")
slices.append("  end")
source = re.sub(r"(\n\s*endmodule\s*)$", "\n".join(slices) + r"\1", source)
(out_dir / "taiko_ovp.sv").write_text(source)

# Point the design file at the copy
files = [path for pattern in design["files"] for path in ([pattern] if pattern != top_pattern else
         [str(path) for path in sorted(top_dir.glob("*.sv")) if path.name != "taiko_ovp.sv"])]
files.append(str(out_dir / "taiko_ovp.sv"))
design["files"] = files
(out_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"wrote {out_dir / 'taiko_ovp.sv'} with two response slices on every lookup link")
