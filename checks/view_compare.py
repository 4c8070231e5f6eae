#!/usr/bin/env python3
"""Compare a timing view's slack with flat timing, pin by pin.

select: pick the pins whose view and flat slack differ most, for full path reports.
compare: judge one view over its runs (modes and corners) and write its tables and summary.
"""

import argparse
import csv
import json
import math
import os
import re
import sys

# Tolerance of an optimistic view, in ps (doc/plan.rst, Timing views): the interpolation of the view's tables,
# and half the RC delay of each net that the view gives as one capacitance at its pin, which on a path through a
# pin are the pin's own net inside each view on it and the clock pin's net of each of those views
TOLERANCE_PS = 4.0
NET_SHARE = 0.5

# Pins reported in full at each end of the distribution, for each check
DEEP_COUNT = 6

# Failing pins listed in the verdict of a run, and missing ones for each reason
PRINTED = 40
MISSING_PRINTED = 4


def number(text):
    if text is None or text == "":
        return None
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def read_rows(path):
    """Rows of a session's CSV, keyed by (pin, check)."""
    rows = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            rows[(row["pin"], row["check"])] = row
    return rows


def differences(views, flat):
    """(pin, check, view slack, flat slack, view - flat) of the data pins that both sessions time."""
    found = []
    for key, view_row in views.items():
        flat_row = flat.get(key)
        if flat_row is None or view_row["kind"] != "data":
            continue
        view_slack = number(view_row["slack_ps"])
        flat_slack = number(flat_row["slack_ps"])
        if view_slack is None or flat_slack is None:
            continue
        found.append((key[0], key[1], view_slack, flat_slack, view_slack - flat_slack))
    return found


def select(arguments):
    views = read_rows(arguments.views)
    flat = read_rows(arguments.flat)
    chosen = []
    for check in ("setup", "hold"):
        found = sorted((item for item in differences(views, flat) if item[1] == check), key=lambda item: item[4])
        picked = found[-DEEP_COUNT:][::-1] + found[:DEEP_COUNT]
        # Pins timed on one side only
        for key, row in sorted(flat.items()):
            if key[1] != check or row["kind"] != "data":
                continue
            other = views.get(key)
            if number(row["slack_ps"]) is not None and (other is None or number(other["slack_ps"]) is None):
                picked.append((key[0], check))
                if len(picked) >= 3 * DEEP_COUNT:
                    break
        for item in picked:
            if (item[0], check) not in chosen:
                chosen.append((item[0], check))
    with open(arguments.output, "w") as stream:
        for pin, check in chosen:
            stream.write(f"{{{pin}}} {check}\n")



# RC delay of the nets at a level's ports

def port_net_delays(spef_file):
    """Elmore delay in ps of each port's net inside a level, from its SPEF.

    For an input port the delay runs from the port to its farthest load, and for an output port from the net's
    driver to the port.
    """
    names = {}
    ports = set()
    delays = {}
    section = None
    net = None
    with open(spef_file) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                net = {"name": name, "conn": [], "cap": {}, "res": []} if name in ports else None
                section = None
                continue
            if section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
                continue
            if section == "ports":
                words = line.split()
                if words:
                    ports.add(words[0])
                continue
            if net is None:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                delays[net["name"]] = net_delay(net)
                net = None
                section = None
                continue
            if section == "*CONN" and words[0] in ("*P", "*I"):
                net["conn"].append(words[:3])
            elif section == "*CAP" and len(words) in (3, 4):
                # A coupling capacitance counts at this net's node, as the delay calculator grounds it
                net["cap"][words[1]] = net["cap"].get(words[1], 0.0) + float(words[-1])
            elif section == "*RES" and len(words) == 4:
                net["res"].append((words[1], words[2], float(words[3])))
    return delays


def net_delay(net):
    """Elmore delay in ps of one port net (capacitance in pF, resistance in ohm)."""
    port = [conn[1] for conn in net["conn"] if conn[0] == "*P"]
    drivers = [conn[1] for conn in net["conn"] if conn[0] == "*I" and conn[2] == "O"]
    if not port:
        return 0.0
    inward = not drivers
    root = port[0] if inward else drivers[0]
    targets = [conn[1] for conn in net["conn"] if conn[1] != root] if inward else port
    links = {}
    for node_a, node_b, value in net["res"]:
        links.setdefault(node_a, []).append((node_b, value))
        links.setdefault(node_b, []).append((node_a, value))
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, value in links.get(node, []):
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    below = {node: net["cap"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {root: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * below[node]
    return max((delay.get(target, 0.0) for target in targets), default=0.0)


def net_shares(spefs):
    """Elmore delays of every level's ports, keyed by (cell, port)."""
    found = {}
    for cell, spef_file in spefs.items():
        for port, value in port_net_delays(spef_file).items():
            found[(cell, port)] = value
    return found


# Comparison of one view

def deep_name(pin, check):
    return pin.replace("/", ".").replace("[", "(").replace("]", ")") + "_" + check


def path_parts(path_file, inside, sign, block):
    """Contributions to the slack of one reported path, in ps, split by side of the boundary.

    inside(pin) tells whether a pin lies within the view. Each step of the path counts on the side of the pin it
    reaches, so a view's clock-to-output arc counts inside, as the flat path's clock tree, registers and gates
    within the partition do. At a block's ports (block), the step out of a port is its driving cell's arc and
    counts outside, and the budget (the port's delay, and at an output the capture clock of the reference
    register that the delay counts from) counts apart. Returns None when the report holds no path.
    """
    try:
        with open(path_file) as stream:
            report = json.load(stream)
    except (OSError, ValueError):
        return None
    checks = report.get("checks") or []
    if not checks:
        return None
    path = checks[0]
    parts = {key: 0.0 for key in CAUSES}

    def is_port(pin):
        return "/" not in pin

    def add(points, role, factor):
        """Add the steps of a list of points; the first point's own arrival goes to the budget."""
        previous = None
        for point in points:
            arrival = point.get("arrival")
            if arrival is None:
                continue
            if previous is None:
                parts["rest"] += factor * arrival * 1e12
                previous = (arrival, point["pin"])
                continue
            step = (arrival - previous[0]) * 1e12
            if block and is_port(previous[1]) and not is_port(point["pin"]):
                where = role
            else:
                where = "inside" if inside(point["pin"]) else role
            parts[where] += factor * step
            previous = (arrival, point["pin"])

    launch_clock = path.get("source_clock_path") or []
    launch_data = path.get("source_path") or []
    capture_clock = path.get("target_clock_path") or []
    endpoint = path.get("endpoint", "")
    add(launch_clock, "outside_clock", -sign)
    add(launch_clock[-1:] + launch_data if launch_clock else launch_data, "outside_data", -sign)
    if launch_clock:
        # The joined list counted the launch clock's last arrival once more as a start
        parts["rest"] += sign * launch_clock[-1]["arrival"] * 1e12
    budget_end = block and is_port(endpoint)
    if budget_end:
        total = (capture_clock[-1]["arrival"] * 1e12) if capture_clock else 0.0
        parts["rest"] += sign * total
    else:
        add(capture_clock, "outside_clock", sign)
    margin = (path.get("margin") or 0.0) * 1e12
    if budget_end:
        parts["rest"] -= margin
    else:
        parts["inside" if inside(endpoint) else "outside_data"] -= margin
    parts["crpr"] = sign * (path.get("crpr") or 0.0) * 1e12
    slack = (path.get("slack") or 0.0) * 1e12
    counted = sum(parts.values())
    parts["rest"] += slack - counted
    result = dict(parts)
    result["slack"] = slack
    result["group"] = path.get("path_group", "")
    result["startpoint"] = path.get("startpoint", "")
    result["endpoint"] = endpoint
    # Clock insertion within the view's side, on the side where the path has a register inside
    clock_points = capture_clock if inside(endpoint) else launch_clock
    insertion = 0.0
    previous = None
    for point in clock_points:
        if previous is not None and inside(point["pin"]):
            insertion += (point["arrival"] - previous) * 1e12
        previous = point["arrival"]
    result["inside_clock"] = insertion
    return result


CAUSES = {
    "inside": "the view's arc",
    "outside_data": "slew or load at the boundary",
    "outside_clock": "clock pin load at the boundary",
    "crpr": "common-path pessimism",
    "rest": "the budget, clock edge or uncertainty",
}


def deep_cause(row, part, run_dir, view_dir, flat_dir, instances):
    """Cause of one difference from the full paths of both sessions, or None without them.

    Inside the top, a pin is inside a view when it belongs to any partition instance, so that a path through two
    views counts both of them inside.
    """
    sign = 1 if row["check"] == "setup" else -1
    name = deep_name(row["pin"], row["check"])
    if part == "inside":
        def inside(pin):
            return pin.split("/")[0] in instances
    else:
        def inside(pin):
            return "/" in pin or pin == "u_block"
    view_parts = path_parts(os.path.join(run_dir, view_dir, name + ".json"), inside, sign, part == "block")
    flat_parts = path_parts(os.path.join(run_dir, flat_dir, name + ".json"), inside, sign, part == "block")
    if view_parts is None or flat_parts is None:
        return None
    deltas = {key: view_parts[key] - flat_parts[key] for key in CAUSES}
    # The cause of an optimistic difference is its largest optimistic part, and of a pessimistic one its largest
    # pessimistic part
    direction = 1 if row["diff"] >= 0 else -1
    main = max(deltas, key=lambda key: direction * deltas[key])
    cause = CAUSES[main]
    if part == "block" and main == "outside_data" and row["direction"] == "input":
        cause = "the driving cell's arc"
    if part == "block" and main == "outside_clock":
        cause = "the driving cell's arc on the clock port"
    if flat_parts.get("group") == "path delay" and row["direction"] == "input" and row["diff"] > 0:
        cause = ("clock insertion in the view: the bound ignores clock latency, and the view's check arc has the "
                 "clock's insertion inside the view taken off")
    elif main == "inside":
        if row["direction"] == "output":
            cause = "the view's clock-to-output arc"
        else:
            cause = "the view's %s arc" % row["check"]
    # A different path on the far side of the boundary
    ends = []
    for key in ("startpoint", "endpoint"):
        if not inside(view_parts[key]) and not inside(flat_parts[key]) and view_parts[key] != flat_parts[key]:
            ends.append(key)
    detail = ", ".join(f"{key} {deltas[key]:+.1f}" for key in CAUSES if abs(deltas[key]) >= 0.05)
    detail += f"; flat clock insertion inside {flat_parts['inside_clock']:.1f} ps"
    if ends:
        cause += " (another " + " and ".join(ends) + " than flat)"
    return cause, detail, deltas


def quick_cause(row, view_row, flat_row, part):
    """Cause of one difference from the crossing of the worst paths."""
    sign = 1 if row["check"] == "setup" else -1
    diff = row["diff"]
    if row["direction"] == "input":
        if view_row["crossing"] == flat_row["crossing"]:
            crossing = number(view_row["crossing_arrival_ps"]), number(flat_row["crossing_arrival_ps"])
            if None not in crossing:
                outside = -sign * (crossing[0] - crossing[1])
                if abs(outside) >= abs(diff - outside):
                    return "the driving cell's arc" if part == "block" else "slew or load at the boundary"
        return "the view's %s arc" % row["check"]
    if view_row["leaf"] == flat_row["leaf"]:
        leaf = [number(view_row[key]) - number(flat_row[key]) if number(view_row[key]) is not None
                and number(flat_row[key]) is not None else None for key in ("leaf_arrival_ps", "leaf_required_ps")]
        if None not in leaf:
            launch, capture = -sign * leaf[0], sign * leaf[1]
            if abs(launch) >= abs(capture):
                return "the view's clock-to-output arc"
            return "slew or load at the boundary"
    return "the view's clock-to-output arc (another worst load than flat)"


def percentile(values, fraction):
    if not values:
        return None
    ordered = sorted(values)
    index = fraction * (len(ordered) - 1)
    low = math.floor(index)
    high = math.ceil(index)
    return ordered[low] + (ordered[high] - ordered[low]) * (index - low)


def histogram(values, width=5.0):
    """Counts of the differences in bins of WIDTH ps, as (bin start, count)."""
    bins = {}
    for value in values:
        start = math.floor(value / width) * width
        bins[start] = bins.get(start, 0) + 1
    return sorted(bins.items())


def combinational_partners(lib_file):
    """Pins of a view joined by a combinational arc, keyed by pin, in both directions."""
    partners = {}
    pin = None
    related = None
    with open(lib_file) as stream:
        for line in stream:
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
            found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if found:
                related = found.group(1)
            if re.match(r"\s*timing_type\s*:\s*combinational\b", line) and pin and related:
                partners.setdefault(pin, set()).add(related)
                partners.setdefault(related, set()).add(pin)
    return partners


def pin_tolerance(part, pin, check, cell, every, instances, shares, partners, base):
    """Tolerance of one pin, as (ps, the nets that count).

    The nets are those that a view gives as a capacitance at a pin on the pin's paths: the pin's own net inside
    its view, the nets of the pins that a combinational arc of the view joins to it, another partition's pin on
    the same net of the top without a cell of the top between them, and the clock pin's net of each view met.
    """
    nets = set()
    views = set()
    if part == "block":
        nets.add((cell, pin))
        views.add(cell)
        nets.update((cell, other) for other in partners.get(cell, {}).get(pin, ()))
    else:
        # The pins met from this one, through combinational arcs of the views and buffers of the top
        frontier = [pin]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            instance, _, port = current.partition("/")
            current_cell = instances.get(instance, cell)
            nets.add((current_cell, port))
            views.add(current_cell)
            frontier.extend(f"{instance}/{other}" for other in partners.get(current_cell, {}).get(port, ()))
            row = every.get((current, check))
            if row:
                frontier.extend(other for other in (row.get("linked") or "").split() if other.partition("/")[0]
                                in instances)
    total = base
    terms = []
    for net_cell, port in sorted(nets):
        value = shares.get((net_cell, port), 0.0)
        total += NET_SHARE * value
        if value >= 0.05:
            terms.append(f"{net_cell} {port} {value:.1f}")
    for view_cell in sorted(views):
        value = max(shares.get((view_cell, "clk"), 0.0), shares.get((view_cell, "ring_clk"), 0.0))
        total += NET_SHARE * value
        terms.append(f"{view_cell} clock {value:.1f}")
    return total, "; ".join(terms)


def compare_run(part, run_dir, views_file, flat_file, cell, base, view_dir, flat_dir, shares, partners):
    """Rows of one run and the run's verdict."""
    every = read_rows(views_file)
    instances = {row["pin"].split("/")[0]: row["cell"] for row in every.values() if "/" in row["pin"]}
    views = {key: row for key, row in every.items() if row["cell"] == cell}
    flat = {key: row for key, row in read_rows(flat_file).items() if row["cell"] == cell}
    mode, _, corner = os.path.basename(run_dir.rstrip("/")).partition("_")
    rows = []
    for key in sorted(set(views) | set(flat)):
        view_row = views.get(key)
        flat_row = flat.get(key)
        some = view_row or flat_row
        row = {"part": part, "mode": mode, "corner": corner, "pin": key[0], "direction": some["direction"],
               "kind": some["kind"], "check": key[1], "view_slack_ps": "", "flat_slack_ps": "", "diff": None,
               "status": "", "cause": "", "detail": "", "crossing": "", "crossing_arrival_diff_ps": "",
               "crossing_slew_diff_ps": "", "tolerance": base, "nets": ""}
        row["tolerance"], row["nets"] = pin_tolerance(part, key[0], key[1], cell, every, instances, shares, partners,
                                                      base)
        tolerance = row["tolerance"]
        if view_row is None or flat_row is None:
            row["status"] = "missing from the view" if view_row is None else "missing from the flat run"
            rows.append(row)
            continue
        view_slack = number(view_row["slack_ps"])
        flat_slack = number(flat_row["slack_ps"])
        row["view_slack_ps"] = "" if view_slack is None else f"{view_slack:.2f}"
        row["flat_slack_ps"] = "" if flat_slack is None else f"{flat_slack:.2f}"
        if view_row["crossing"] == flat_row["crossing"]:
            row["crossing"] = view_row["crossing"]
            for field in ("crossing_arrival", "crossing_slew"):
                pair = number(view_row[field + "_ps"]), number(flat_row[field + "_ps"])
                if None not in pair:
                    row[field + "_diff_ps"] = f"{pair[0] - pair[1]:.2f}"
        if some["kind"] == "clock":
            row["status"] = "clock pin"
        elif view_slack is None and flat_slack is None:
            row["status"] = "timed by neither"
        elif view_slack is None:
            row["status"] = "not timed by the view"
        elif flat_slack is None:
            row["status"] = "timed by the view alone"
        else:
            row["diff"] = view_slack - flat_slack
            if row["diff"] > tolerance:
                row["status"] = "optimistic"
            elif row["diff"] < -tolerance:
                row["status"] = "pessimistic"
            else:
                row["status"] = "within"
            row["cause"] = quick_cause(row, view_row, flat_row, part)
        rows.append(row)
    return rows


def compare(arguments):
    tolerance = arguments.tolerance
    os.makedirs(arguments.out_dir, exist_ok=True)
    shares = net_shares(dict(item.split("=", 1) for item in arguments.spef or []))
    partners = {cell: combinational_partners(lib_file)
                for cell, lib_file in (item.split("=", 1) for item in arguments.lib or [])}
    all_rows = []
    runs = []
    for part, run_dirs in (("inside", arguments.inside or []), ("block", arguments.block or [])):
        for run_dir in run_dirs:
            if part == "inside":
                files = ("views_pins.csv", "flat_pins.csv")
                deep = ("deep_views", "deep_flat")
            else:
                files = ("block_wrapper_ports.csv", "block_flat_ports.csv")
                deep = ("deep_wrapper", "deep_block_flat")
            paths = [os.path.join(run_dir, name) for name in files]
            missing = [path for path in paths if not os.path.exists(path)]
            label = os.path.basename(run_dir.rstrip("/")).replace("_", " at ")
            if missing:
                runs.append((part, label, None, f"no results {missing[0]}"))
                continue
            rows = compare_run(part, run_dir, paths[0], paths[1], arguments.cell, tolerance, *deep, shares, partners)
            # Ports whose budget counts from a register that no clock reaches in this mode
            unreferenced = os.path.join(run_dir, "block_unreferenced.csv")
            if part == "block" and os.path.exists(unreferenced):
                with open(unreferenced, newline="") as stream:
                    references = {row["port"]: row["reference"] for row in csv.DictReader(stream)}
                for row in rows:
                    if row["pin"] in references and row["diff"] is None and row["kind"] == "data":
                        row["status"] = "not compared: the budget counts from a register that no clock reaches"
                        row["detail"] = references[row["pin"]]
            # Full-path causes where both sessions reported the pin
            instances = {row["pin"].split("/")[0] for row in read_rows(paths[0]).values() if "/" in row["pin"]}
            for row in rows:
                if row["diff"] is None:
                    continue
                found = deep_cause(row, part, run_dir, deep[0], deep[1], instances)
                if found:
                    row["cause"], row["detail"], _ = found
            all_rows.extend(rows)
            runs.append((part, label, rows, ""))

    # Tables
    fields = ["mode", "corner", "pin", "direction", "check", "view_slack_ps", "flat_slack_ps", "diff_ps",
              "tolerance_ps", "status", "cause", "detail", "crossing", "crossing_arrival_diff_ps",
              "crossing_slew_diff_ps", "nets_rc_ps"]
    for part in ("inside", "block"):
        part_rows = [row for row in all_rows if row["part"] == part]
        if not part_rows:
            continue
        with open(os.path.join(arguments.out_dir, part + ".csv"), "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(fields)
            for row in part_rows:
                values = dict(row, diff_ps="" if row["diff"] is None else f"{row['diff']:.2f}",
                              tolerance_ps=f"{row['tolerance']:.2f}", nets_rc_ps=row["nets"])
                writer.writerow([values[field] for field in fields])

    # Summary and verdict
    tolerances = [row["tolerance"] for row in all_rows if row["diff"] is not None]
    lines = [f"view {arguments.view} ({arguments.cell}): view - flat slack, positive where the view is optimistic; "
             f"tolerance {tolerance:.1f} ps plus {NET_SHARE:g} of the RC delay of the nets that the views give as pin "
             f"capacitances" + (f", {min(tolerances):.1f} to {max(tolerances):.1f} ps" if tolerances else "")]
    verdicts = []
    failed = False
    for part, label, rows, problem in runs:
        title = f"{arguments.view} {'inside the top' if part == 'inside' else 'at the block pins'} in {label}"
        if rows is None:
            verdicts.append(f"FAIL views: {title}: {problem}")
            failed = True
            continue
        counts = {}
        for row in rows:
            counts[row["status"]] = counts.get(row["status"], 0) + 1
        pins = len({row["pin"] for row in rows})
        compared = [row for row in rows if row["diff"] is not None]
        lines.append("")
        lines.append(f"{title}: {pins} pins, {len(compared)} pin checks compared; "
                     + ", ".join(f"{count} {status}" for status, count in sorted(counts.items())))
        for check in ("setup", "hold"):
            values = [row["diff"] for row in compared if row["check"] == check]
            if not values:
                lines.append(f"  {check}: nothing compared")
                continue
            marks = ", ".join(f"p{int(fraction * 100)} {percentile(values, fraction):+.1f}"
                              for fraction in (0.0, 0.01, 0.05, 0.5, 0.95, 0.99, 1.0))
            lines.append(f"  {check}: {len(values)} pins, view - flat {marks} ps")
            lines.append("    histogram (5 ps bins from): " + ", ".join(
                f"{start:+.0f}:{count}" for start, count in histogram(values)))
            # Cost of the pessimism: the worst slack with the view against flat, over the same pins
            view_worst = min(float(row["view_slack_ps"]) for row in compared if row["check"] == check)
            flat_worst = min(float(row["flat_slack_ps"]) for row in compared if row["check"] == check)
            pessimistic = [row["diff"] for row in compared if row["check"] == check and row["diff"] < -row["tolerance"]]
            lines.append(f"    worst slack through these pins {view_worst:.1f} ps with the view, {flat_worst:.1f} ps "
                         f"flat ({view_worst - flat_worst:+.1f}); {len(pessimistic)} pins more pessimistic than their "
                         f"tolerance, by {-sum(pessimistic) / max(1, len(pessimistic)):.1f} ps on average")
        clocks = [row for row in rows if row["status"] == "clock pin" and row["crossing_arrival_diff_ps"] != ""]
        if clocks:
            shifts = sorted(((float(row["crossing_arrival_diff_ps"]), row["pin"], row["check"]) for row in clocks))
            lines.append(f"  clock pins, arrival at their driver with the view less flat: {shifts[0][0]:+.1f} "
                         f"({shifts[0][1]} {shifts[0][2]}) to {shifts[-1][0]:+.1f} ps ({shifts[-1][1]} {shifts[-1][2]})")
        for title_text, chosen in (("most optimistic", sorted(compared, key=lambda row: -row["diff"])[:5]),
                                   ("most pessimistic", sorted(compared, key=lambda row: row["diff"])[:5])):
            lines.append(f"  {title_text}:")
            for row in chosen:
                lines.append(f"    {row['pin']} {row['check']} {row['diff']:+.1f} ps (view {row['view_slack_ps']}, "
                             f"flat {row['flat_slack_ps']}): {row['cause']}"
                             + (f" [{row['detail']}]" if row["detail"] else ""))
        bad = sorted((row for row in compared if row["status"] == "optimistic"), key=lambda row: -row["diff"])
        lost = [row for row in rows if row["status"] in ("missing from the view", "missing from the flat run",
                                                         "not timed by the view")
                or row["status"].startswith("not compared")]
        # Missing pins, by reason, with a few of each
        reasons = {}
        for row in lost:
            reasons.setdefault((row["status"], row["detail"]), []).append(row)
        for (status, detail), group in sorted(reasons.items(), key=lambda item: -len(item[1])):
            examples = ", ".join(f"{row['pin']} {row['check']}" for row in group[:MISSING_PRINTED])
            verdicts.append(f"FAIL views: {title}: {len(group)} pin checks {status}"
                            + (f" ({detail})" if detail else "") + f", such as {examples}")
        if lost:
            failed = True
            verdicts.append(f"FAIL views: {title}: {len(lost)} pin checks missing from the comparison")
        for row in bad[:PRINTED]:
            verdicts.append(f"FAIL views: {title}: {row['pin']} {row['check']} {row['diff']:+.1f} ps more optimistic "
                            f"than flat, over its tolerance of {row['tolerance']:.1f} ps ({row['cause']})")
        if bad:
            failed = True
            verdicts.append(f"FAIL views: {title}: {len(bad)} pin checks more optimistic than flat by more than "
                            f"their tolerance" + (f", {PRINTED} of them listed" if len(bad) > PRINTED else ""))
        if not lost and not bad:
            worst = max(compared, key=lambda row: row["diff"]) if compared else None
            least = min(compared, key=lambda row: row["diff"]) if compared else None
            verdicts.append(f"PASS views: {title}: {len(compared)} pin checks within the tolerance"
                            + (f", worst optimistic {worst['diff']:+.1f} ps ({worst['pin']} {worst['check']}),"
                               f" worst pessimistic {least['diff']:+.1f} ps ({least['pin']} {least['check']})"
                               if compared else ""))
    lines.append("")
    lines.extend(verdicts)
    with open(os.path.join(arguments.out_dir, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for line in lines:
        if not arguments.quiet or line.startswith(("PASS", "FAIL")):
            print(line)
    total = sum(1 for row in all_rows if row["diff"] is not None)
    if failed:
        print(f"FAIL views: {arguments.view}: the view differs from flat timing (summary in "
              f"{os.path.join(arguments.out_dir, 'summary.txt')})")
        sys.exit(1)
    print(f"PASS views: {arguments.view}: {total} pin checks in {len(runs)} runs within their tolerance or "
          f"pessimistic")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    chooser = commands.add_parser("select", help="pins to report in full")
    chooser.add_argument("--views", required=True)
    chooser.add_argument("--flat", required=True)
    chooser.add_argument("--output", required=True)
    judge = commands.add_parser("compare", help="judge one view")
    judge.add_argument("--view", required=True, help="name of the view in the messages")
    judge.add_argument("--cell", required=True, help="the view's cell")
    judge.add_argument("--inside", nargs="*", help="run folders of the top, with the view in place of a partition")
    judge.add_argument("--block", nargs="*", help="run folders of the block, with the view in a wrapper")
    judge.add_argument("--out-dir", required=True)
    judge.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="ps for every pin, before the nets")
    judge.add_argument("--spef", nargs="*", help="CELL=SPEF of each level whose port nets count in the tolerance")
    judge.add_argument("--lib", nargs="*", help="CELL=LIB of each view, for its combinational arcs")
    judge.add_argument("--quiet", action="store_true", help="print the verdicts alone")
    arguments = parser.parse_args()
    if arguments.command == "select":
        select(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
