#!/usr/bin/env python3
# Contents of the hand-off

import argparse
import hashlib
import os
import re

parser = argparse.ArgumentParser(description="List the hand-off views")
parser.add_argument("--output", required=True)
parser.add_argument("--commit", required=True, help="git describe of the commit that wrote the views")
parser.add_argument("views", nargs="+", metavar="VIEW=SOURCE", help="each view with the level folder it comes from")
arguments = parser.parse_args()
folder = os.path.dirname(arguments.output)

KINDS = [
    (r"\.gds$", "layout, GDSII"),
    (r"\.v$", "gate-level netlist"),
    (r"\.lef$", "abstract, LEF"),
    (r"_(SS|TT|FF)\.lib$", "timing view, Liberty"),
    (r"_(SS|TT|FF)\.spef$", "parasitics, SPEF"),
    (r"_(func|shift)\.sdc$", "constraints of one mode, SDC"),
    (r"_budgets\.csv$", "port budgets, CSV"),
]


def kind(name):
    for pattern, text in KINDS:
        if re.search(pattern, name):
            return text
    return None


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def corner(path):
    text = open(path).read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
    return f"{float(voltage.group(1)):.2f} V, {float(temperature.group(1)):g} C" if voltage and temperature else "unknown"


lines = ["Taiko-OVP hand-off views", "========================", "",
         f"Written by make handoff at commit {arguments.commit}.", ""]

# Corners from the first timing view found
for view_source in arguments.views:
    view = view_source.partition("=")[0]
    libs = [name for corner_name in ("SS", "TT", "FF") for name in os.listdir(os.path.join(folder, view))
            if name.endswith(f"_{corner_name}.lib")]
    if libs:
        lines.append("Corners (from the Liberty of " + view + "):")
        for name in libs:
            lines.append(f"  {name.rsplit('_', 1)[1][:-4]}  {corner(os.path.join(folder, view, name))}")
        lines.append("")
        break
lines += ["SS is the setup corner and FF the hold corner. Each corner's SPEF and Liberty were written in a session",
          "of its own. The SRAM models have a typical view alone, derated by 10% in the constraints.",
          "The constraints keep the driving cells of sign-off, and the timing views were written without them.", ""]

# Files of each view
for view_source in arguments.views:
    view, _, source = view_source.partition("=")
    lines += [f"{view} (from {source})", "-" * (len(view) + len(source) + 8)]
    for name in sorted(os.listdir(os.path.join(folder, view))):
        if not kind(name):
            continue
        path = os.path.join(folder, view, name)
        lines.append(f"  {name:28} {os.path.getsize(path):>11} bytes  {kind(name)}")
        lines.append(f"  {'':28} sha256 {digest(path)}")
    lines.append("")

with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines))
