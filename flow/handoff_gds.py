# Supply pins of the top's hand-off GDS

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
source = os.environ["GDS_IN"]
target = os.environ["GDS_OUT"]
layer_name = os.environ.get("SUPPLY_LAYER", "M9")
supplies = os.environ.get("SUPPLIES", "VDD VSS").split()

# Find the drawn, pin and label layers in the platform's layer map
layers = {}
for text in re.findall(r"'([^']+)'", open(os.path.join(platform, "KLayout", "asap7.lyt")).read()):
    found = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", text)
    if found:
        layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
for name in (layer_name, f"{layer_name}.PIN", f"{layer_name}.LABEL"):
    if name not in layers:
        print(f"handoff: the layer map has no {name}")
        sys.exit(1)

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
drawn = layout.layer(*layers[layer_name])
pin_layer = layout.layer(*layers[f"{layer_name}.PIN"])
label_layer = layout.layer(*layers[f"{layer_name}.LABEL"])

# Copy each rail's straps to the pin layer with one label
# The abstract gives each rail's pin as its straps on this layer, so the GDS must carry the same pins for a
# chip-level LVS to find the rails there and not on the grid's edge slivers.
for supply in supplies:
    straps = [shape for shape in top.shapes(drawn).each() if shape.property(1) == supply]
    if not straps:
        print(f"handoff: {supply} has no {layer_name} strap in {source}")
        sys.exit(1)
    for shape in straps:
        pin = top.shapes(pin_layer).insert(shape.polygon)
        pin.set_property(1, supply)
    centre = straps[0].bbox().center()
    top.shapes(label_layer).insert(pya.Text(supply, pya.Trans(centre.x, centre.y)))
    print(f"handoff: {supply} pin on {len(straps)} {layer_name} straps")

layout.write(target)
print(f"handoff: wrote {target}")
