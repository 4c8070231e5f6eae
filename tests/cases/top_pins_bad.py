# Bad top pins for the pin check

import argparse
import os
import re
import sys

SWAPPED = ("in_data[0]", "in_data[2]")
MOVED = "out_ready[0]"
SHIFT_UM = 2.0


def swap_name(name):
    return {SWAPPED[0]: SWAPPED[1], SWAPPED[1]: SWAPPED[0]}.get(name, name)


def write_def(source, target):
    found = {"swapped": 0, "moved": 0}
    units = None
    section = False
    pin = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                section = True
            elif line.startswith("END PINS"):
                section = False
            elif section:
                statement = re.match(r"(\s*- )(\S+)( \+ NET )(\S+)(.*)", line, re.DOTALL)
                if statement:
                    pin = statement.group(2)
                    if pin in SWAPPED:
                        line = (statement.group(1) + swap_name(pin) + statement.group(3)
                                + swap_name(statement.group(4)) + statement.group(5))
                        found["swapped"] += 1
                placement = re.match(r"(\s*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)", line, re.DOTALL)
                if placement and pin == MOVED:
                    y = int(placement.group(3)) + round(SHIFT_UM * units)
                    line = f"{placement.group(1)}{placement.group(2)} {y}{placement.group(4)}"
                    found["moved"] += 1
            writing.write(line)
    return found


def write_lef(source, target):
    found = {"swapped": 0, "moved": 0}
    pin = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            start = re.match(r"(\s*PIN )(\S+)(\s*)$", line)
            end = re.match(r"(\s*END )(\S+)(\s*)$", line)
            if start:
                pin = start.group(2)
            for match in (start, end):
                if match and match.group(2) in SWAPPED:
                    line = match.group(1) + swap_name(match.group(2)) + match.group(3)
                    found["swapped"] += 1 if match is start else 0
            rect = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", line, re.DOTALL)
            if rect and pin == MOVED:
                x0, y0, x1, y1 = (float(value) for value in rect.group(2, 3, 4, 5))
                line = f"{rect.group(1)}{x0:g} {y0 + SHIFT_UM:.3f} {x1:g} {y1 + SHIFT_UM:.3f}{rect.group(6)}"
                found["moved"] += 1
            if end and end.group(2) == pin:
                pin = None
            writing.write(line)
    return found


def main():
    parser = argparse.ArgumentParser(description="Swap two pins of the released top and move a third")
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)
    for kind, source, writer in (("DEF", arguments.def_file, write_def), ("LEF", arguments.lef_file, write_lef)):
        target = os.path.join(arguments.out_dir, os.path.basename(source))
        found = writer(source, target)
        if found["swapped"] != 2 or found["moved"] == 0:
            sys.exit(f"bad case: {source} lacks {SWAPPED[0]}, {SWAPPED[1]} or {MOVED}")
        print(f"bad case: {SWAPPED[0]} and {SWAPPED[1]} swapped, {MOVED} moved by {SHIFT_UM:g} um in {target}")


if __name__ == "__main__":
    main()
