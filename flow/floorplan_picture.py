# Floorplan picture of a finished level

import os
import re
from collections import Counter, defaultdict

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
level = os.environ["LEVEL"]
def_file = os.environ["DEF"]
image_file = os.environ["IMAGE"]
settings_file = os.environ.get("SETTINGS", os.path.join("flow", "settings", f"{level}.tcl"))
partition_lefs = os.environ.get("PARTITION_LEFS", "").split()
width = int(os.environ.get("IMAGE_WIDTH", "1000"))

# Units by instance name
# The first matching pattern wins, so a sub-unit is listed before its parent.
UNITS = {
    "ovp_lane": [
        ("window buffers", r"u_landing\b"),
        ("parser", r"u_parser\b"),
        ("strip shifter", r"u_strip\b"),
        ("instance table", r"u_instance\b"),
        ("lookup", r"u_lookup\b"),
        ("template", r"u_template\b"),
        ("egress", r"u_egress\b"),
        ("ring node", r"u_ring_node\b"),
        ("status counters", r"u_counters\b"),
        ("control and resets", r"u_(control|reset_sync)\b"),
    ],
    "ovp_map_cache": [
        ("request queues", r"g_queue\b"),
        ("arbiter", r"u_arbiter\b"),
        ("way compare", r"g_way\b"),
        ("response", r"u_response\b"),
        ("table commands", r"u_(table|reset_sync)\b"),
        ("ring node", r"u_ring_node\b"),
        ("hit counters", r"u_counters\b"),
        ("feedthroughs", r"$^"),
    ],
    # The tie cells named after a partition hold its ring node address.
    "taiko_ovp": [
        ("ingress staging", r"u_ingress(_reset_sync)?\b"),
        ("egress staging", r"u_egress(_reset_sync)?\b"),
        ("ring node", r"u_registers\.u_ring_node\b|u_(lane\d|map_cache)_\d+$"),
        ("control registers", r"u_registers(_reset_sync)?\b"),
    ],
}
CLOCK_TREE = "clock tree"
UNPLACED = "unassigned"
LINKS = "partition links"
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x393b79]
CLOCK_COLOUR = 0x000000
UNPLACED_COLOUR = 0xa0a0a0

# Pin groups by port name
PIN_GROUPS = {
    "ovp_lane": [("ingress", r"in_"), ("egress", r"out_"), ("lookup link", r"lookup_"), ("ring", r"ring_"),
                 ("clock, reset, scan", r".")],
    "ovp_map_cache": [("lookup link", r"lookup_"), ("feedthrough in", r"feedthrough_in_"),
                      ("feedthrough out", r"feedthrough_out_"), ("ring", r"ring_"),
                      ("clock, reset, scan", r".")],
    "taiko_ovp": [("ingress", r"in_"), ("egress", r"out_"), ("ring", r"ring_"),
                  ("clock, reset, scan", r".")],
}
PIN_COLOURS = [0x1f4e9c, 0xb03a00, 0x1b7a1b, 0x7a1b7a, 0x303030]

# Orientations as KLayout transformations
ORIENTATIONS = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}


def unescape(name):
    return name.replace("\\", "")


# Read cell sizes from the LEFs
sizes = {}
partition_pins = {}
lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram_256x128")]
for lef in lefs + partition_lefs:
    text = open(lef).read()
    for name, size_x, size_y in re.findall(r"^MACRO (\S+)$.*?^\s+SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[name] = (round(float(size_x) * 1000), round(float(size_y) * 1000))
for lef in partition_lefs:
    text = open(lef).read()
    name = re.search(r"^MACRO (\S+)$", text, re.M).group(1)
    pins = []
    for pin, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        rectangle = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)
        if "USE SIGNAL" in body and rectangle:
            left, bottom, right, top = (round(float(value) * 1000) for value in rectangle.groups())
            pins.append(pya.Box(left, bottom, right, top))
    partition_pins[name] = pins
print(f"picture: {len(sizes)} cell sizes, {len(partition_pins)} partition abstracts")

# Read the halo from the level's settings
halo_match = re.search(r"set macro_halo ([\d.]+)", open(settings_file).read())
halo = round(float(halo_match.group(1)) * 1000) if halo_match else 0

# Read components, pins and connections from the DEF
die = None
components = {}
ports = {}
nets = []
section = None
net_members = None
port_name = None
with open(def_file) as stream:
    for line in stream:
        if line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(values[0], values[1], values[2], values[3])
            continue
        if line.startswith(("COMPONENTS", "PINS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orientation = match.groups()
                if not master.startswith(("FILLER", "TAPCELL")):
                    components[name] = (master, int(x), int(y), orientation)
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                port_name = unescape(match.group(1))
                continue
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and port_name:
                ports[port_name] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            if line.lstrip().startswith("- "):
                name = line.split()[1]
                net_members = [name]
                nets.append(net_members)
            if net_members is not None:
                head = line.split(" + ")[0] if "+" in line else line
                net_members.extend(cell for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head))
                if "+" in line or ";" in line:
                    net_members = None
ports.pop("VDD", None)
ports.pop("VSS", None)
print(f"picture: {level}, {len(components)} cells, {len(ports)} pins, {len(nets)} nets")

# Sort the cells into units
units = UNITS[level]
unit_names = [unit for unit, _ in units] + ([LINKS] if level == "taiko_ovp" else []) + [CLOCK_TREE, UNPLACED]
unit_of = {}
macros = {}
partitions = {}
for name, (master, x, y, orientation) in components.items():
    plain = unescape(name)
    if master.startswith("fakeram_"):
        macros[name] = components[name]
    elif master in partition_pins:
        partitions[name] = components[name]
    elif plain.startswith(("clkbuf_", "sram_clock_buffer")):
        unit_of[name] = CLOCK_TREE
    else:
        unit = next((unit for unit, pattern in units if re.match(pattern, plain)), None)
        if unit:
            unit_of[name] = unit
named = len(unit_of)

# Seed the feedthrough buffers from their ports
for members in nets:
    if unescape(members[0]).startswith("feedthrough_") and "feedthroughs" in unit_names:
        for cell in members[1:]:
            if cell in components and cell not in unit_of and cell not in macros:
                unit_of[cell] = "feedthroughs"

# Give each unnamed cell the unit of the cells it drives or is driven by
# Synthesis flattens most gates to numbered names, and repair adds buffers without hierarchy, so those take the
# unit that most of their neighbours on nets of up to 32 cells belong to. Clock, reset and scan enable nets are
# left out, because they reach every unit.
local_nets = [[cell for cell in members[1:] if cell in components and cell not in macros and cell not in partitions]
              for members in nets if len(members) <= 33]


def spread_units():
    changed = True
    while changed:
        votes = defaultdict(Counter)
        for members in local_nets:
            known = Counter(unit_of[cell] for cell in members if cell in unit_of and unit_of[cell] != CLOCK_TREE)
            if known:
                for cell in members:
                    if cell not in unit_of:
                        votes[cell].update(known)
        changed = bool(votes)
        for cell, count in votes.items():
            unit_of[cell] = count.most_common(1)[0][0]


spread_units()

# Take the repeaters left between partitions as a unit of their own
if partitions:
    for members in nets:
        if any(cell in partitions for cell in members[1:]):
            for cell in members[1:]:
                if cell in components and cell not in unit_of and cell not in partitions:
                    unit_of[cell] = LINKS
    spread_units()
for name in components:
    if name not in macros and name not in partitions:
        unit_of.setdefault(name, UNPLACED)
totals = Counter(unit_of.values())
print(f"picture: {named} cells named by unit, {len(unit_of) - named - totals[UNPLACED]} by their nets, "
      f"{totals[UNPLACED]} unassigned")
for unit in unit_names:
    print(f"picture:   {unit:20s} {totals[unit]:6d}")


def placed_box(master, x, y, orientation):
    width_x, width_y = sizes[master]
    trans = pya.Trans(ORIENTATIONS[orientation], 0, 0)
    box = trans * pya.Box(0, 0, width_x, width_y)
    return pya.Trans(x - box.left, y - box.bottom) * trans, pya.Box(x, y, x + box.width(), y + box.height())


# Scale of the picture
# Text is sized in pixels, so the die, its margins and the legend are laid out on one scale.
margin_pixels = 70
legend_pixels = 250
scale = die.width() / (width - 2 * margin_pixels - legend_pixels)
text_height = round(15 * scale)
small_height = round(12 * scale)

# Build the picture as a layout of its own
# Layers are drawn in the order they are made, each over the ones before it.
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(level)
layer_properties = []


def new_layer(colour, pattern=0, frame=None, line_width=0):
    index = layout.layer(len(layer_properties) + 1, 0)
    layer_properties.append((index, colour, pattern, frame if frame is not None else colour, line_width))
    return top.shapes(index)


outline_shapes = new_layer(0xf7f7f7, 0, 0x000000, 2)
channel_shapes = new_layer(0xffe9a8, 0, 0xc89a00, 1)
partition_shapes = new_layer(0xdde3ea, 0, 0x34495e, 2)
unit_shapes = {unit: new_layer(colour) for unit, colour in
               zip(unit_names, PALETTE[:len(unit_names) - 2] + [CLOCK_COLOUR, UNPLACED_COLOUR])}
halo_shapes = new_layer(0x808080, 5, 0x808080, 1)
macro_shapes = new_layer(0xc9d3de, 0, 0x2c3e50, 2)
partition_pin_shapes = new_layer(0x2c3e50)
pin_shapes = {group: new_layer(colour) for (group, _), colour in zip(PIN_GROUPS[level], PIN_COLOURS)}
text_shapes = new_layer(0x000000)
pin_text_shapes = {group: new_layer(colour) for (group, _), colour in zip(PIN_GROUPS[level], PIN_COLOURS)}

# Draw the outline and the cells
outline_shapes.insert(die)
for name, unit in unit_of.items():
    master, x, y, orientation = components[name]
    unit_shapes[unit].insert(placed_box(master, x, y, orientation)[1])

# Draw the SRAMs with their halos
macro_labels = []
for name, (master, x, y, orientation) in sorted(macros.items()):
    box = placed_box(master, x, y, orientation)[1]
    halo_shapes.insert((pya.Region(box.enlarged(halo, halo)) - pya.Region(box)))
    macro_shapes.insert(box)
    label = re.sub(r"(\.u_sram)?\.u_macro$", "", unescape(name)).replace("u_way.u_", "")
    macro_labels.append((label, box))

# Draw the partitions with their pins
# The top has no macros of its own, only the partitions' abstracts. Each partition pin is drawn as a mark
# inside its edge, so that the pin edges show.
for name, (master, x, y, orientation) in sorted(partitions.items()):
    trans, box = placed_box(master, x, y, orientation)
    partition_shapes.insert(box)
    halo_shapes.insert(pya.Region(box.enlarged(halo, halo)) - pya.Region(box))
    size_x, size_y = sizes[master]
    depth = round(5 * scale)
    for pin in partition_pins[master]:
        centre = pin.center()
        distances = {"west": centre.x, "east": size_x - centre.x, "south": centre.y, "north": size_y - centre.y}
        edge = min(distances, key=distances.get)
        half = max(pin.width(), pin.height(), round(scale)) // 2
        if edge in ("south", "north"):
            low = 0 if edge == "south" else size_y - depth
            mark = pya.Box(centre.x - half, low, centre.x + half, low + depth)
        else:
            low = 0 if edge == "west" else size_x - depth
            mark = pya.Box(low, centre.y - half, low + depth, centre.y + half)
        partition_pin_shapes.insert(trans * mark)

# Find the channels between partitions
channels = []
boxes = [placed_box(*partitions[name])[1] for name in sorted(partitions)]
for first in range(len(boxes)):
    for second in range(first + 1, len(boxes)):
        one, other = boxes[first], boxes[second]
        low_y, high_y = max(one.bottom, other.bottom), min(one.top, other.top)
        low_x, high_x = max(one.left, other.left), min(one.right, other.right)
        if high_y > low_y and 0 < max(other.left - one.right, one.left - other.right) < 20000:
            gap = pya.Box(min(one.right, other.right), low_y, max(one.left, other.left), high_y)
            channels.append(gap)
        if high_x > low_x and 0 < max(other.bottom - one.top, one.bottom - other.top) < 20000:
            gap = pya.Box(low_x, min(one.top, other.top), high_x, max(one.bottom, other.bottom))
            channels.append(gap)
for channel in channels:
    channel_shapes.insert(channel)

# Draw the pins on their edges
# Each pin is a mark outside its edge, long enough to see, grouped by bus.
mark_depth = round(6 * scale)
mark_width = round(1.2 * scale)
edges = defaultdict(list)
for port, (x, y) in ports.items():
    group = next(group for group, pattern in PIN_GROUPS[level] if re.match(pattern, port))
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    if edge == "west":
        mark = pya.Box(die.left - mark_depth, y - mark_width, die.left, y + mark_width)
    elif edge == "east":
        mark = pya.Box(die.right, y - mark_width, die.right + mark_depth, y + mark_width)
    elif edge == "south":
        mark = pya.Box(x - mark_width, die.bottom - mark_depth, x + mark_width, die.bottom)
    else:
        mark = pya.Box(x - mark_width, die.top, x + mark_width, die.top + mark_depth)
    pin_shapes[group].insert(mark)
    edges[(edge, group)].append(x if edge in ("south", "north") else y)

# Place labels without overlaps
generator = pya.TextGenerator.default_generator()
taken = []


def text_region(text, height):
    return generator.text(text, layout.dbu, height / (generator.height() * generator.dbu() * 1000))


def place_label(text, candidates, height=None, rotate=False, shapes=None):
    region = text_region(text, height or text_height)
    if rotate:
        region = region.transformed(pya.Trans(pya.Trans.R90, 0, 0))
    extent = region.bbox()
    pad = round(2 * scale)
    for centre_x, centre_y in candidates:
        shift = pya.Trans(round(centre_x - extent.center().x), round(centre_y - extent.center().y))
        box = (shift * extent).enlarged(pad, pad)
        if all(not box.overlaps(other) for other in taken):
            taken.append(box)
            (shapes or text_shapes).insert(region.transformed(shift))
            return True
    print(f"picture: no room for the label '{text}'")
    return False


# Label the title
place_label(f"{level}   {die.width() / 1000:.3f} x {die.height() / 1000:.3f} um",
            [(die.center().x, die.top + round(45 * scale))])

# Label the macros along their long side
# A long name is set smaller, so that it stays inside its macro.
for label, box in macro_labels:
    rotate = box.height() > box.width()
    length = text_region(label, text_height).bbox().width()
    height = min(text_height, round(text_height * 0.9 * max(box.width(), box.height()) / length))
    place_label(label, [(box.center().x, box.center().y)], height=height, rotate=rotate)

# Label the partitions
for name, (master, x, y, orientation) in sorted(partitions.items()):
    box = placed_box(master, x, y, orientation)[1]
    mirror = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}.get(orientation, orientation)
    place_label(name, [(box.center().x, box.center().y + round(12 * scale))])
    place_label(f"{master}, {mirror}", [(box.center().x, box.center().y - round(10 * scale))], height=small_height)

# Label one channel of each width
widths = {}
for channel in channels:
    across = min(channel.width(), channel.height())
    if across not in widths or channel.area() > widths[across].area():
        widths[across] = channel
for across, channel in sorted(widths.items()):
    place_label(f"{across / 1000:.3f} um", [(channel.center().x, channel.center().y)], height=small_height,
                rotate=channel.height() > channel.width())

# Label each run of a pin group beside its edge
# A run ends where the group's next pin on the edge is over 6% of the edge away.
for (edge, group), positions in sorted(edges.items()):
    positions.sort()
    span = die.width() if edge in ("south", "north") else die.height()
    runs = [[positions[0]]]
    for position in positions[1:]:
        if position - runs[-1][-1] > 0.06 * span:
            runs.append([])
        runs[-1].append(position)
    for run in runs:
        middle = (run[0] + run[-1]) / 2
        candidates = []
        for along in (0, -60, 60, -120, 120):
            for away in (mark_depth + round(14 * scale), mark_depth + round(34 * scale)):
                shift = middle + round(along * scale)
                candidates.append({"south": (shift, die.bottom - away), "north": (shift, die.top + away),
                                   "west": (die.left - away, shift), "east": (die.right + away, shift)}[edge])
        place_label(group, candidates, rotate=edge in ("west", "east"), shapes=pin_text_shapes[group])

# Draw the legend
entries = [(unit, unit_shapes[unit]) for unit in unit_names if totals[unit]]
if macros:
    entries.append(("SRAM macro", macro_shapes))
    entries.append(("halo", halo_shapes))
if partitions:
    entries.append(("partition", partition_shapes))
    entries.append(("partition pins", partition_pin_shapes))
    entries.append(("channel", channel_shapes))
legend_x = die.right + round(margin_pixels * scale)
legend_y = die.top - round(10 * scale)
swatch = round(14 * scale)
step = round(24 * scale)
for index, (label, shapes) in enumerate(entries):
    y = legend_y - index * step
    shapes.insert(pya.Box(legend_x, y - swatch, legend_x + swatch, y))
    region = text_region(label, text_height)
    text_shapes.insert(region.transformed(pya.Trans(legend_x + 2 * swatch - region.bbox().left,
                                                    y - swatch // 2 - region.bbox().center().y)))

# Show the layout with its own colours
# The view's default layers are cleared first, because their frames would show round every shape.
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for index, colour, pattern, frame, line_width in layer_properties:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# Save the image on the die's scale
area = pya.DBox(die.left * layout.dbu - margin_pixels * scale * layout.dbu,
                die.bottom * layout.dbu - margin_pixels * scale * layout.dbu,
                die.right * layout.dbu + (margin_pixels + legend_pixels) * scale * layout.dbu,
                die.top * layout.dbu + margin_pixels * scale * layout.dbu)
height = round(area.height() / area.width() * width)
view.save_image_with_options(image_file, width, height, 0, 2, 0, area, False)
print(f"picture: wrote {image_file}, {width} x {height}")
