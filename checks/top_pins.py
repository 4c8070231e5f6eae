# Top pins against the released top's

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_views import ViewError, read_lef  # noqa: E402

DETAIL_LINES = 12
TOLERANCE_UM = 0.0005

# Orientation of a DEF pin as a map of its shape's corners
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def placed_rect(rect, point, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + point[0] for x, _ in corners]
    ys = [y + point[1] for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def def_statements(def_file):
    units = None
    die = None
    declared = None
    text = []
    with open(def_file) as stream:
        for line in stream:
            if declared is None and not line.startswith(("UNITS", "DIEAREA", "PINS", "NETS", "SPECIALNETS")):
                continue
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in words if value.lstrip("-").isdigit()]
                elif words[0] == "PINS":
                    declared = int(words[1])
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                return units, die, declared, " ".join(text).split(";")
            text.append(line)
    raise ViewError(f"{def_file} has no complete PINS section")


def read_def_pins(def_file):
    units, die, declared, statements = def_statements(def_file)
    if units is None or die is None or len(die) != 4:
        raise ViewError(f"{def_file} gives no UNITS and rectangular DIEAREA before its PINS")
    pins = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"{def_file}: cannot read the pin statement '{statement.strip()[:60]}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        position = 2

        def take(count):
            nonlocal position
            values = words[position:position + count]
            if len(values) != count:
                raise ViewError(f"{def_file}: pin {name} ends early")
            position += count
            return values

        def point():
            opening, x, y, closing = take(4)
            if opening != "(" or closing != ")":
                raise ViewError(f"{def_file}: pin {name} has a point that cannot be read")
            return int(x) / units, int(y) / units

        while position < len(words):
            plus, keyword = take(2)
            if plus != "+":
                raise ViewError(f"{def_file}: pin {name} has '{plus} {keyword}' where an option was expected")
            if keyword in ("NET", "DIRECTION", "USE"):
                value = take(1)[0]
                if keyword != "NET":
                    pin[keyword.lower()] = value.upper()
            elif keyword == "SPECIAL":
                continue
            elif keyword == "PORT":
                ports.append({"rects": [], "placed": None})
            elif keyword == "LAYER":
                layer = take(1)[0]
                while position < len(words) and words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(2)
                if not ports:
                    ports.append({"rects": [], "placed": None})
                ports[-1]["rects"].append((layer, *point(), *point()))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                origin = point()
                orientation = take(1)[0]
                if orientation not in ORIENTATIONS or not ports or ports[-1]["placed"]:
                    raise ViewError(f"{def_file}: pin {name} has a placement that cannot be read")
                ports[-1]["placed"] = (origin, orientation)
            else:
                raise ViewError(f"{def_file}: pin {name} has '+ {keyword}', which this check does not read")
        for port in ports:
            if not port["placed"]:
                raise ViewError(f"{def_file}: pin {name} has a port that is not placed")
            origin, orientation = port["placed"]
            pin["shapes"].extend((layer, *placed_rect(rect, origin, orientation)) for layer, *rect in port["rects"])
        if not pin["shapes"]:
            raise ViewError(f"{def_file}: pin {name} has no shape")
        if name in pins:
            raise ViewError(f"{def_file}: pin {name} is given twice")
        pins[name] = pin
    if len(pins) != declared:
        raise ViewError(f"{def_file} declares {declared} pins and gives {len(pins)}")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, pins


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for a, b in zip(sorted(first), sorted(second)):
        if a[0] != b[0] or any(abs(x - y) > TOLERANCE_UM for x, y in zip(a[1:], b[1:])):
            return False
    return True


def describe(shapes):
    first = sorted(shapes)[0]
    text = f"{first[0]} ({first[1]:.3f} {first[2]:.3f}) ({first[3]:.3f} {first[4]:.3f})"
    return text + (f" and {len(shapes) - 1} more" if len(shapes) > 1 else "")


def compare(kind, released_file, grade_file, released, grade):
    released_size, released_pins = released
    grade_size, grade_pins = grade
    failures = {"out of order": [], "moved": [], "on another layer": [], "of another kind": [], "missing": [],
                "added": []}
    print(f"top_pins: {kind} {released_file}: {len(released_pins)} pins, "
          f"{released_size[0]:.3f} x {released_size[1]:.3f} um", flush=True)
    print(f"top_pins: {kind} {grade_file}: {len(grade_pins)} pins, {grade_size[0]:.3f} x {grade_size[1]:.3f} um",
          flush=True)
    size_differs = any(abs(a - b) > TOLERANCE_UM for a, b in zip(released_size, grade_size))
    if size_differs:
        print(f"FAIL top_pins: {kind} outline {grade_size[0]:.3f} x {grade_size[1]:.3f} um, released "
              f"{released_size[0]:.3f} x {released_size[1]:.3f} um", flush=True)

    # Name and order
    for name in released_pins:
        if name not in grade_pins:
            failures["missing"].append(f"pin {name} is missing")
    for name in grade_pins:
        if name not in released_pins:
            failures["added"].append(f"pin {name} is not in the released top")
    released_order = [name for name in released_pins if name in grade_pins]
    grade_order = [name for name in grade_pins if name in released_pins]
    for index, (was, now) in enumerate(zip(released_order, grade_order), 1):
        if was != now:
            failures["out of order"].append(f"pin {index} is {now}, released {was}")

    # Position, layer, direction and use
    for name in released_order:
        was = released_pins[name]
        now = grade_pins[name]
        if (was["direction"], was["use"]) != (now["direction"], now["use"]):
            failures["of another kind"].append(f"pin {name} is {now['direction']} {now['use']}, released "
                                               f"{was['direction']} {was['use']}")
        if same_shapes(was["shapes"], now["shapes"]):
            continue
        text = f"pin {name} on {describe(now['shapes'])}, released on {describe(was['shapes'])}"
        if sorted({shape[0] for shape in was["shapes"]}) != sorted({shape[0] for shape in now["shapes"]}):
            failures["on another layer"].append(text)
        else:
            failures["moved"].append(text)

    for lines in failures.values():
        for line in lines[:DETAIL_LINES]:
            print(f"FAIL top_pins: {kind} {line}", flush=True)
        if len(lines) > DETAIL_LINES:
            print(f"FAIL top_pins: {kind} and {len(lines) - DETAIL_LINES} more like it", flush=True)
    if size_differs or any(failures.values()):
        counts = ", ".join(f"{len(lines)} {label}" for label, lines in failures.items())
        print(f"FAIL top_pins: {kind} pins of {grade_file} differ from the released top's: {counts}", flush=True)
        return 1
    print(f"PASS top_pins: {kind} {len(grade_pins)} pins equal the released top's in name, position, layer and order",
          flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare a top's pins with the released top's")
    parser.add_argument("kind", choices=["DEF", "LEF"])
    parser.add_argument("released")
    parser.add_argument("grade")
    parser.add_argument("--cell", default="taiko_ovp", help="the LEF macro")
    arguments = parser.parse_args()

    for path in (arguments.released, arguments.grade):
        if not os.path.isfile(path):
            print(f"FAIL top_pins: no file {path}", flush=True)
            return 1
    try:
        if arguments.kind == "DEF":
            released = read_def_pins(arguments.released)
            grade = read_def_pins(arguments.grade)
        else:
            released = read_lef(arguments.released, arguments.cell)[::2]
            grade = read_lef(arguments.grade, arguments.cell)[::2]
    except (ViewError, ValueError, IndexError) as error:
        print(f"FAIL top_pins: {arguments.kind} cannot be read ({error})", flush=True)
        return 1
    return compare(arguments.kind, arguments.released, arguments.grade, released, grade)


if __name__ == "__main__":
    sys.exit(main())
