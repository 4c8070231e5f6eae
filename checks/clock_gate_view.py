#!/usr/bin/env python3
# Clock gate views for OpenSTA
#
# Generated files: this script writes copies of the kit's installed sequential Liberty files into the build
# folder, with one change in each ICG cell, and nothing it writes is committed.

import argparse
import glob
import gzip
import os
import re
import sys

OPEN_CONDITION = "(ENA) + (!ENA * SE)"
OPEN_SDF_CONDITION = "(ENA) | (~ENA & SE)"

parser = argparse.ArgumentParser(description="Write the kit's sequential Liberty with the clock gates' rise arcs conditioned")
parser.add_argument("--lib-dir", required=True, help="the kit's NLDM folder")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--vts", nargs="+", default=["RVT", "LVT", "SLVT"])
parser.add_argument("--out-dir", required=True)
arguments = parser.parse_args()


def block_end(text, start):
    """Index just past the brace that closes the block whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def blocks(text, header):
    """(start, end) of each block that opens with the header pattern, at any depth."""
    found = []
    for match in re.finditer(header, text):
        found.append((match.start(), block_end(text, match.start())))
    return found


# Condition the arc that carries the gate's rise
# The kit gives the CLK to GCLK rise as an arc without a condition, beside falling arcs with the conditions
# "(ENA) + (!ENA * SE)" and "(!ENA * !SE)". OpenSTA takes an arc without a condition as the default of the
# conditional ones and drops it once one of them is true by case analysis, so with SE held at 1 it passes no
# rising edge and every register behind the gate is left unclocked. The cell passes a rising edge exactly when
# its latch is open or its test enable is 1, which is the first falling arc's condition, so that arc gets it.
def condition_rise(cell_name, cell):
    pins = blocks(cell, r"\bpin\s*\(\s*\"?GCLK\"?\s*\)")
    if len(pins) != 1:
        raise ValueError(f"{cell_name}: {len(pins)} GCLK pins")
    pin_start, pin_end = pins[0]
    pin = cell[pin_start:pin_end]
    if f'when : "{OPEN_CONDITION}";' not in pin:
        raise ValueError(f"{cell_name}: GCLK has no falling arc under {OPEN_CONDITION}")
    free = []
    for start, end in blocks(pin, r"\btiming\s*\(\s*\)"):
        arc = pin[start:end]
        if re.search(r'related_pin\s*:\s*"CLK"', arc) and "when :" not in arc:
            free.append((start, end))
    if len(free) != 1:
        raise ValueError(f"{cell_name}: {len(free)} CLK to GCLK arcs without a condition, expected 1")
    start, end = free[0]
    arc = pin[start:end]
    if "cell_rise" not in arc:
        raise ValueError(f"{cell_name}: the arc without a condition has no rise")
    sense = re.search(r"\n(\s*)timing_sense\s*:\s*positive_unate\s*;\n", arc)
    if not sense:
        raise ValueError(f"{cell_name}: the rise arc is not positive unate")
    indent = sense.group(1)
    added = f'{indent}when : "{OPEN_CONDITION}";\n{indent}sdf_cond : "{OPEN_SDF_CONDITION}";\n'
    arc = arc[:sense.end()] + added + arc[sense.end():]
    pin = pin[:start] + arc + pin[end:]
    return cell[:pin_start] + pin + cell[pin_end:]


os.makedirs(arguments.out_dir, exist_ok=True)
written = 0
for corner in arguments.corners:
    for vt in arguments.vts:
        matches = sorted(glob.glob(os.path.join(arguments.lib_dir, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_2*.lib*")))
        if not matches:
            sys.exit(f"FAIL clock gate view: no sequential Liberty for {vt} at {corner} in {arguments.lib_dir}")
        source = matches[0]
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as stream:
            text = stream.read()

        # Condition the rise arc of every clock gate
        cells = blocks(text, r"\bcell\s*\(\s*\"?ICG\w*\"?\s*\)")
        if not cells:
            sys.exit(f"FAIL clock gate view: {source} has no ICG cell")
        for start, end in reversed(cells):
            cell = text[start:end]
            name = re.match(r"cell\s*\(\s*\"?(\w+)", cell).group(1)
            try:
                cell = condition_rise(name, cell)
            except ValueError as error:
                sys.exit(f"FAIL clock gate view: {os.path.basename(source)}: {error}")
            text = text[:start] + cell + text[end:]

        target = os.path.join(arguments.out_dir, re.sub(r"\.gz$", "", os.path.basename(source)))
        with open(target + ".new", "w") as stream:
            stream.write(text)
        os.replace(target + ".new", target)
        written += 1
        print(f"clock gate view: {len(cells)} clock gates in {os.path.basename(target)}")
print(f"clock gate view: {written} files in {arguments.out_dir}")
