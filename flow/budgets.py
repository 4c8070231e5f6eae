#!/usr/bin/env python3
# Port budgets of a level

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description="Port budgets from a level's written constraints")
parser.add_argument("--lef", required=True, help="the level's abstract, for the ports and their directions")
parser.add_argument("--liberty", required=True, help="a timing view of the level, for the time unit")
parser.add_argument("--output", required=True, help="the CSV file to write")
parser.add_argument("--name", default="", help="name of the view in the summary")
parser.add_argument("modes", nargs="+", metavar="MODE=SDC", help="each mode with the constraints written for it")
arguments = parser.parse_args()
name = arguments.name or arguments.lef


def port_key(port):
    base, _, bit = port.partition("[")
    return (base, int(bit.rstrip("]")) if bit else -1)


def bus_label(base, bits):
    if bits == [-1]:
        return base
    bits = sorted(bits)
    if bits == list(range(bits[0], bits[-1] + 1)):
        return f"{base}[{bits[-1]}:{bits[0]}]" if len(bits) > 1 else f"{base}[{bits[0]}]"
    return f"{base}[{','.join(str(bit) for bit in bits)}]"


def get_list(text, command):
    return [item for found in re.findall(r"\[" + command + r" \{([^}]*)\}\]", text) for item in found.split()]


# Read the signal ports
directions = {}
lef = open(arguments.lef).read()
for port, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef, re.S | re.M):
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    directions[port] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
print(f"budgets: {name}: {len(directions)} signal ports")

# Read the time unit
# write_sdc gives times in the unit of the Liberty that the session read first.
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', open(arguments.liberty).read())
if not unit:
    sys.exit(f"budgets: no time unit in {arguments.liberty}")
scale = 0.001 if unit.group(1) == "ps" else 1.0

# Read the paths that pass through without a register
# Such a path shares one period between the delays outside both of its ports.
through = {}
pin = None
related = None
for line in open(arguments.liberty):
    found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
    if found:
        pin = found.group(1)
    found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
    if found:
        related = found.group(1)
    if re.match(r"\s*timing_type\s*:\s*combinational\b", line):
        through.setdefault(pin, set()).add(related)
        through.setdefault(related, set()).add(pin)

rows = []
for mode_file in arguments.modes:
    mode, _, sdc_file = mode_file.partition("=")
    lines = open(sdc_file).read().replace("\\\n", " ").splitlines()

    # Collect clocks, delays, bounds and constants
    periods = {}
    clock_ports = {}
    delays = {}
    bounds = {}
    constants = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            clock = re.search(r"-name (\S+)", line).group(1)
            periods[clock] = float(re.search(r"-period (\S+)", line).group(1)) * scale
            for port in get_list(line, "get_ports"):
                clock_ports[port] = clock
        elif words[0] in ("set_input_delay", "set_output_delay"):
            value = float(words[1]) * scale
            clock = get_list(line, "get_clocks")[0]
            sides = [side for side in ("min", "max") if f" -{side} " in line] or ["min", "max"]
            for port in get_list(line, "get_ports"):
                for side in sides:
                    delays.setdefault((port, clock), {})[side] = value
        elif words[0] == "set_max_delay" and "get_ports" in line:
            value = float(words[-1]) * scale
            for port in get_list(line, "get_ports"):
                bounds[port] = value
        elif words[0] == "set_case_analysis":
            for port in get_list(line, "get_ports"):
                constants[port] = words[1]

    # One row for each port and constraint
    # A port held by case analysis is a constant in this mode, so its delays do not count.
    found = set()
    for port, value in constants.items():
        rows.append([port, directions[port], mode, "", "", "", "", "", f"case {value}"])
        found.add(port)
    for (port, clock), sides in delays.items():
        if port in constants:
            continue
        if port not in directions:
            sys.exit(f"budgets: {sdc_file} constrains {port}, which the abstract does not have")
        outside = sides.get("max", 0.0)
        inside = periods[clock] - outside
        constraint = "delay"
        others = [delays[(other, clock)].get("max", 0.0) for other in through.get(port, ()) if (other, clock) in delays]
        if others:
            inside -= max(others)
            constraint = "delay through"
        rows.append([port, directions[port], mode, clock, f"{periods[clock]:.3f}", f"{outside:.3f}",
                     f"{inside:.3f}", f"{sides.get('min', 0.0):.3f}", constraint])
        found.add(port)
    for port, clock in clock_ports.items():
        rows.append([port, directions[port], mode, clock, f"{periods[clock]:.3f}", "", "", "", "clock"])
        found.add(port)
    for port, value in bounds.items():
        rows.append([port, directions[port], mode, "", "", "", f"{value:.3f}", "", "max_delay"])
        found.add(port)

    # Refuse a port that no constraint covers
    loose = sorted(set(directions) - found, key=port_key)
    if loose:
        sys.exit(f"budgets: {mode} leaves {len(loose)} ports unconstrained: {' '.join(loose[:10])}")

rows.sort(key=lambda row: (row[2], port_key(row[0]), row[3]))
with open(arguments.output, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["port", "direction", "mode", "clock", "period_ns", "outside_ns", "inside_ns",
                     "outside_min_ns", "constraint"])
    writer.writerows(rows)

# Summarize by bus
groups = {}
for port, direction, mode, clock, period, outside, inside, outside_min, constraint in rows:
    base, bit = port_key(port)
    key = (mode, clock, base, direction, period, outside, inside, outside_min, constraint)
    groups.setdefault(key, []).append(bit)
for (mode, clock, base, direction, period, outside, inside, outside_min, constraint), bits in sorted(groups.items()):
    label = bus_label(base, bits)
    if constraint.startswith("delay"):
        text = f"{clock} at {period} ns, outside {outside}, inside {inside} (min outside {outside_min})"
        if constraint == "delay through":
            text += ", pin to pin"
    elif constraint == "max_delay":
        text = f"at most {inside} ns from the pin"
    else:
        text = f"{constraint} {clock} {period}".rstrip()
    print(f"budgets: {name} {mode} {label} {direction}: {text}")
print(f"budgets: wrote {arguments.output}, {len(rows)} rows")
