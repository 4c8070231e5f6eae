#!/usr/bin/env python3
"""Make a bad timing view: one arc of a real view made faster.

The bad case of the view check (make check-views-bad). It copies a Liberty view and takes DELTA ps off every
delay table (cell_rise, cell_fall) of the arcs from RELATED to PIN, early and late groups alike, so that the
copy is more optimistic than the layout at that pin by about DELTA. Every other line is copied unchanged.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("source", help="the real view")
parser.add_argument("output", help="the bad copy to write")
parser.add_argument("--pin", default="out_data[5]", help="the arc's output pin")
parser.add_argument("--related", default="clk", help="the arc's related pin")
parser.add_argument("--delta", type=float, default=20.0, help="ps to take off the arc's delays")
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")
units = [line for line in lines[:40] if "time_unit" in line]
if not units or '"1ps"' not in units[0]:
    sys.exit(f"view_bad_arc: {arguments.source} is not in ps")

output = []
depth = 0
pin_depth = None
timing_start = None
changed_tables = 0
changed_groups = 0
in_table = False


def shifted(text):
    """A values() row with DELTA taken off each number."""
    return ",".join(f"{float(value) - arguments.delta:.6g}" for value in text.split(","))


group = []
for line in lines:
    stripped = line.strip()
    if pin_depth is None and re.match(r'pin\s*\(\s*"?' + re.escape(arguments.pin) + r'"?\s*\)\s*\{', stripped):
        pin_depth = depth
    if pin_depth is not None and timing_start is None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
        timing_start = depth
        group = []
    if timing_start is not None:
        group.append(line)
    else:
        output.append(line)
    depth += line.count("{") - line.count("}")
    if timing_start is not None and depth == timing_start:
        # One whole timing group: shift its delay tables if it is the arc
        text = "\n".join(group)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        if related and related.group(1) == arguments.related and "cell_rise" in text:
            changed_groups += 1
            table = None
            for item in group:
                found = re.match(r"\s*(\w+)\s*\(", item)
                if found and found.group(1) != "values":
                    table = found.group(1)
                if table in ("cell_rise", "cell_fall") and '"' in item:
                    item = re.sub(r'"([^"]*)"', lambda quoted: '"' + shifted(quoted.group(1)) + '"', item)
                    changed_tables += "values" in item
                if item.strip() == "}":
                    table = None
                output.append(item)
        else:
            output.extend(group)
        timing_start = None
    if pin_depth is not None and depth == pin_depth:
        pin_depth = None

if changed_groups == 0:
    sys.exit(f"view_bad_arc: no arc from {arguments.related} to {arguments.pin} in {arguments.source}")
with open(arguments.output, "w") as stream:
    stream.write("\n".join(output))
print(f"view_bad_arc: {arguments.output}: {changed_tables} delay tables of {changed_groups} groups of the arc "
      f"{arguments.related} to {arguments.pin} made {arguments.delta:g} ps faster")
