# Hand-off view consistency

import argparse
import csv
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout", "i": "input", "o": "output", "b": "inout"}


class ViewError(Exception):
    pass


def bit_names(name, msb=None, lsb=None):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_die(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                if units is None:
                    raise ViewError(f"{def_file} gives DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return x0, y0, x1, y1
            if re.match(r"\s*(COMPONENTS|PINS)\b", line):
                break
    raise ViewError(f"{def_file} has no rectangular DIEAREA")


def read_lef(lef_file, cell):
    macros = []
    pins = {}
    size = origin = None
    pin = layer = None
    in_port = in_obs = False
    with open(lef_file) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macros.append(words[1])
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and pin is None:
                origin = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                pin = None
            elif keyword == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif in_obs:
                continue
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1].lower()
            elif keyword == "USE":
                pins[pin]["use"] = words[1].upper()
            elif keyword == "PORT":
                in_port = True
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                values = [float(value) for value in words[1:5]]
                pins[pin]["shapes"].append((layer, *values))
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise ViewError(f"{lef_file}:{number}: {keyword} in pin {pin} is not read by this check")
    if macros != [cell]:
        raise ViewError(f"{lef_file} holds macros {macros}, not exactly {cell}")
    if size is None:
        raise ViewError(f"{lef_file} gives no SIZE for {cell}")
    for name, data in pins.items():
        if data["direction"] is None:
            raise ViewError(f"{lef_file}: pin {name} has no DIRECTION")
        if not data["shapes"]:
            raise ViewError(f"{lef_file}: pin {name} has no RECT")
    return size, origin or (0.0, 0.0), pins


LIBERTY_TOKEN = re.compile(
    r"""(?P<comment>/\*.*?\*/)
    |(?P<group>(?P<group_name>\w+)\s*\(\s*(?P<group_args>[^(){};]*?)\s*\)\s*\{)
    |(?P<complex>\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;?)
    |(?P<simple>\w+\s*:\s*(?:"[^"]*"|[^;{}"]*?)\s*;)
    |(?P<close>\})
    |(?P<space>(?:\s|\\\n)+)""",
    re.VERBOSE | re.DOTALL,
)


def read_liberty(lib_file, cell):
    with open(lib_file) as stream:
        text = stream.read()
    stack = []
    types = {}
    cells = {}
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{lib_file}:{line}: cannot read '{text[position:position + 40].strip()}'")
        position = found.end()
        if found.group("group"):
            name = found.group("group_name")
            argument = found.group("group_args").strip().strip('"')
            stack.append((name, argument, {}))
            if name == "type" and len(stack) == 2:
                types[argument] = stack[-1][2]
        elif found.group("simple"):
            key, value = found.group("simple").split(":", 1)
            if stack:
                stack[-1][2][key.strip()] = value.strip().rstrip(";").strip().strip('"')
        elif found.group("close"):
            if not stack:
                raise ViewError(f"{lib_file}: unbalanced braces")
            name, argument, attributes = stack.pop()
            if name in ("pin", "bus", "pg_pin") and len(stack) in (2, 3) and stack[1][0] == "cell":
                owner = stack[1][1]
                entry = cells.setdefault(owner, {"pins": {}, "buses": {}, "supplies": set()})
                if name == "pg_pin" and len(stack) == 2:
                    entry["supplies"].add(argument)
                elif name == "bus" and len(stack) == 2:
                    entry["buses"][argument] = attributes
                elif name == "pin" and len(stack) == 2:
                    entry["pins"][argument] = attributes.get("direction")
                elif name == "pin" and len(stack) == 3 and stack[2][0] == "bus":
                    entry.setdefault("bus_pins", {})[argument] = stack[2][1]
    if stack:
        raise ViewError(f"{lib_file}: {len(stack)} groups are not closed")
    if list(cells) != [cell]:
        raise ViewError(f"{lib_file} holds cells {list(cells)}, not exactly {cell}")
    entry = cells[cell]
    ports = {}
    for name, direction in entry["pins"].items():
        ports[name] = direction
    for name, attributes in entry["buses"].items():
        bus_type = types.get(attributes.get("bus_type"))
        if bus_type is None or "bit_from" not in bus_type or "bit_to" not in bus_type:
            raise ViewError(f"{lib_file}: bus {name} has no type with bit_from and bit_to")
        bits = bit_names(name, int(bus_type["bit_from"]), int(bus_type["bit_to"]))
        if "bit_width" in bus_type and int(bus_type["bit_width"]) != len(bits):
            raise ViewError(f"{lib_file}: bus {name} has bit_width {bus_type['bit_width']} for {len(bits)} bits")
        for bit in bits:
            ports[bit] = attributes.get("direction")
    for bit, bus in entry.get("bus_pins", {}).items():
        if bit not in ports or not bit.startswith(bus + "["):
            raise ViewError(f"{lib_file}: pin {bit} lies outside the range of bus {bus}")
    for name, direction in ports.items():
        if direction not in DIRECTIONS:
            raise ViewError(f"{lib_file}: port {name} has no direction")
    return {name: DIRECTIONS[direction] for name, direction in ports.items()}, entry["supplies"]


def read_netlist(verilog_file, cell):
    with open(verilog_file) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    found = re.search(r"\bmodule\s+" + re.escape(cell) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL)
    if not found:
        raise ViewError(f"{verilog_file} has no module {cell}")
    header = [name.strip() for name in found.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for statement in found.group(2).split(";"):
        words = statement.split(None, 1)
        if not words or words[0] not in ("input", "output", "inout"):
            continue
        direction = words[0]
        rest = words[1] if len(words) > 1 else ""
        rest = re.sub(r"^\s*(wire|reg|logic|signed)\b", "", rest)
        width = re.match(r"\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)$", rest, re.DOTALL)
        msb = lsb = None
        if width:
            msb, lsb = int(width.group(1)), int(width.group(2))
            rest = width.group(3)
        for name in rest.split(","):
            name = name.strip()
            if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                raise ViewError(f"{verilog_file}: cannot read the declaration '{statement.strip()}'")
            declared.add(name)
            for bit in bit_names(name, msb, lsb):
                ports[bit] = direction
    if set(header) != declared:
        raise ViewError(f"{verilog_file}: module {cell} lists {sorted(set(header) ^ declared)[:4]} in its header "
                        "or its declarations only")
    return ports


def read_spef_ports(spef_file, cell):
    ports = {}
    names = {}
    design = None
    section = None
    with open(spef_file) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if re.match(r"\*[A-Z_]+$", words[0]):
                section = words[0]
                if section == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                if section in ("*D_NET", "*R_NET"):
                    break
                continue
            if section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS":
                if len(words) < 2 or words[1].lower() not in DIRECTIONS:
                    raise ViewError(f"{spef_file}: cannot read the port line '{line.strip()}'")
                port = names.get(words[0], words[0]).replace("\\", "")
                ports[port] = DIRECTIONS[words[1].lower()]
    if design != cell:
        raise ViewError(f"{spef_file} is of design {design}, not {cell}")
    if not ports:
        raise ViewError(f"{spef_file} has no *PORTS section")
    return ports


def sdc_statements(sdc_file):
    with open(sdc_file) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.split("\n"):
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def read_sdc_ports(sdc_file, cell, names):
    inputs = set()
    outputs = set()
    design = None
    for line in sdc_statements(sdc_file):
        command = line.split()[0]
        if command == "current_design":
            design = line.split()[1]
            continue
        option = None
        for found in re.finditer(r"(?<![\w\]])(-[a-z_]+)|\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", line):
            if found.group(1):
                option = found.group(1)
                continue
            matched = set()
            for pattern in found.group(2).strip("{}").split():
                regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
                hits = {name for name in names if re.match(regex, name)}
                if not hits:
                    raise ViewError(f"{sdc_file}: get_ports {pattern} matches no port of the netlist")
                matched |= hits
            if command in ("set_load", "set_output_delay") or option == "-to":
                outputs |= matched
            elif command in ("create_clock", "set_driving_cell", "set_input_delay", "set_case_analysis",
                             "set_input_transition") or option == "-from":
                inputs |= matched
    if design != cell:
        raise ViewError(f"{sdc_file} is written for {design}, not {cell}")
    ports = {name: "input" for name in inputs}
    for name in outputs:
        ports[name] = "inout" if name in inputs else "output"
    return ports


def read_layer_map(technology_file):
    root = ElementTree.parse(technology_file).getroot()
    for element in root.iter("layer-map"):
        entries = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", element.text or "")
        if any(name.endswith(".PIN") for name, _, _ in entries):
            return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}
    raise ViewError(f"{technology_file} has no layer map with pin layers")


def check_gds(gds_file, cell, lef_pins, die, layer_map, report):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_file)
    tops = [top for top in layout.top_cells() if top.name == cell]
    if not tops:
        raise ViewError(f"{gds_file} has no top cell {cell}")
    top = tops[0]
    dbu = layout.dbu

    def to_box(x0, y0, x1, y1):
        return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    # Compare the outline with the die
    outline_layer = layer_map.get("DIEAREA")
    if outline_layer is None:
        raise ViewError("the layer map names no DIEAREA layer")
    outline = db.Region(top.begin_shapes_rec(layout.layer(*outline_layer)))
    if outline.bbox() != to_box(*die):
        report(f"GDS outline {outline.bbox().to_dtype(dbu)} differs from the die", "GDS")

    # Name the pin shapes by their labels, or by their net property where no label falls inside
    pin_shapes = {}
    labels = {}
    for layer_name in sorted({shape[0] for pin in lef_pins.values() for shape in pin["shapes"]}):
        if f"{layer_name}.PIN" not in layer_map or f"{layer_name}.LABEL" not in layer_map:
            raise ViewError(f"the layer map has no pin or label layer for {layer_name}")
        label_points = {}
        for shape in top.shapes(layout.layer(*layer_map[f"{layer_name}.LABEL"])).each():
            if shape.is_text():
                label_points.setdefault(shape.text_string, []).append(shape.text_pos)
        labels[layer_name] = label_points
        named = {}
        for shape in top.shapes(layout.layer(*layer_map[f"{layer_name}.PIN"])).each():
            if not (shape.is_box() or shape.is_polygon()):
                continue
            polygon = shape.polygon
            names = {name for name, points in label_points.items()
                     if any(polygon.inside(point) for point in points)}
            if not names and shape.property(1) is not None:
                names = {str(shape.property(1))}
            for name in names:
                named.setdefault(name, db.Region()).insert(polygon)
        pin_shapes[layer_name] = named

    # Hold every LEF pin shape to a GDS pin shape and label of its name
    checked = 0
    for name, pin in lef_pins.items():
        by_layer = {}
        for layer_name, *rect in pin["shapes"]:
            box = to_box(*rect)
            by_layer.setdefault(layer_name, []).append(box)
            covered = pin_shapes[layer_name].get(name, db.Region())
            if not (db.Region(box) - covered).is_empty():
                report(f"pin {name}: LEF shape {layer_name} {box.to_dtype(dbu)} is not on a GDS pin shape of {name}",
                       "GDS")
            checked += 1
        for layer_name, boxes in by_layer.items():
            points = labels[layer_name].get(name, [])
            if not any(box.contains(point) for box in boxes for point in points):
                report(f"pin {name}: no GDS label {name} on {layer_name} inside its LEF shapes", "GDS")
    return checked


def check_budget_periods(budgets_file, design_file, report):
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in json.load(open(design_file))["clocks"]}
    found = {}
    with open(budgets_file, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            if row.get("mode") != "func" or row.get("clock") not in clocks:
                continue
            try:
                period = float(row["period_ns"])
            except (TypeError, ValueError):
                raise ViewError(f"{budgets_file}:{number}: no period in '{row.get('period_ns')}'")
            found.setdefault(row["clock"], set()).add(period)
    for clock, period in clocks.items():
        periods = found.get(clock)
        if not periods:
            report(f"no budget in func counts on {clock}", "budgets")
        elif any(abs(value - period) > 0.0005 for value in periods):
            report(f"{clock} has periods {sorted(periods)} ns in func, {period:g} ns in {design_file}", "budgets")
    return {clock: sorted(periods) for clock, periods in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--design", help="design description whose clock periods the func budgets must have")
    arguments = parser.parse_args()
    name = arguments.set
    stem = os.path.join(arguments.dir, arguments.cell)
    failures = []

    def report(text, view):
        failures.append(text)
        print(f"FAIL views {name}: {text} ({view})", flush=True)

    # Find every view
    files = {"GDS": stem + ".gds", "netlist": stem + ".v", "LEF": stem + ".lef", "budgets": stem + "_budgets.csv"}
    for corner in arguments.corners:
        files[f"Liberty {corner}"] = f"{stem}_{corner}.lib"
        files[f"SPEF {corner}"] = f"{stem}_{corner}.spef"
    for mode in arguments.modes:
        files[f"SDC {mode}"] = f"{stem}_{mode}.sdc"
    files["DEF"] = arguments.def_file
    missing = [view for view, path in files.items() if not os.path.isfile(path)]
    for view in missing:
        report(f"{files[view]} is missing", view)
    if missing:
        return 1

    try:
        # Compare the macro with the die
        die = read_die(files["DEF"])
        size, origin, lef_pins = read_lef(files["LEF"], arguments.cell)
        die_size = (die[2] - die[0], die[3] - die[1])
        print(f"views {name}: die {die_size[0]:.3f} x {die_size[1]:.3f} um, LEF {size[0]:.3f} x {size[1]:.3f} um",
              flush=True)
        if any(abs(a - b) > 0.0005 for a, b in zip(size, die_size)) or origin != (0.0, 0.0):
            report(f"LEF size {size[0]} x {size[1]} with origin {origin} differs from the die "
                   f"{die_size[0]:.3f} x {die_size[1]:.3f}", "LEF")

        # Read the ports of every view
        signal = {pin: data["direction"] for pin, data in lef_pins.items() if data["use"] not in ("POWER", "GROUND")}
        supplies = {pin for pin, data in lef_pins.items() if data["use"] in ("POWER", "GROUND")}
        netlist = read_netlist(files["netlist"], arguments.cell)
        views = {"netlist": netlist}
        for corner in arguments.corners:
            ports, lib_supplies = read_liberty(files[f"Liberty {corner}"], arguments.cell)
            views[f"Liberty {corner}"] = ports
            if lib_supplies != supplies:
                report(f"supply pins {sorted(lib_supplies)} differ from the LEF's {sorted(supplies)}",
                       f"Liberty {corner}")
            views[f"SPEF {corner}"] = read_spef_ports(files[f"SPEF {corner}"], arguments.cell)
        for mode in arguments.modes:
            views[f"SDC {mode}"] = read_sdc_ports(files[f"SDC {mode}"], arguments.cell, set(netlist))
        print(f"views {name}: {len(signal)} signal ports and {len(supplies)} supplies in the LEF; "
              + ", ".join(f"{len(ports)} in {view}" for view, ports in views.items()), flush=True)

        # Compare name, direction and bits with the LEF
        for view, ports in views.items():
            for port in sorted(set(signal) - set(ports)):
                report(f"port {port} is missing", view)
            for port in sorted(set(ports) - set(signal)):
                report(f"port {port} is not in the LEF", view)
            for port in sorted(set(signal) & set(ports)):
                if ports[port] != signal[port]:
                    report(f"port {port} is {ports[port]}, {signal[port]} in the LEF", view)

        # Compare the pins with the layout
        layer_map = read_layer_map(arguments.technology)
        shapes = check_gds(files["GDS"], arguments.cell, lef_pins, die, layer_map, report)
        print(f"views {name}: {shapes} LEF pin shapes of {len(lef_pins)} pins held to the GDS", flush=True)

        # Compare the budgets' periods with the design's clocks
        if arguments.design:
            periods = check_budget_periods(files["budgets"], arguments.design, report)
            print(f"views {name}: budgets in func at " + ", ".join(
                f"{clock} {' '.join(f'{value:g}' for value in values)} ns" for clock, values in sorted(periods.items())),
                flush=True)
    except ViewError as error:
        report(str(error), "unread")
        return 1

    if failures:
        print(f"FAIL views {name}: mismatches {len(failures)}", flush=True)
        return 1
    print(f"PASS views {name}: die, {len(signal)} ports in {len(views) + 1} views and {shapes} pin shapes agree",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
