# Layout picture from the GDS

import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds_file = os.environ["GDS"]
image_file = os.environ["IMAGE"]
width = int(os.environ.get("IMAGE_WIDTH", "600"))

# Load the GDS with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()
view.zoom_fit()

# Show the drawn signal metal, M2 to M4
# Cell interiors turn the picture grey at this scale, and the power mesh above M4 covers the wires, so both are hidden.
colours = {"M2 drawing": 0x4060ff, "M3 drawing": 0x40c060, "M4 drawing": 0xe04040}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = " ".join(layer.name.split()[3:]) if layer.name else ""
    layer.visible = words in colours
    if layer.visible:
        layer.fill_color = colours[words]
        layer.frame_color = colours[words]
        layer.dither_pattern = 0
    view.set_layer_properties(iterator, layer)
    iterator.next()
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-flag", "false")
view.set_config("background-color", "#000000")

# Keep the outline's aspect
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image(image_file, width, height)
print(f"picture: wrote {image_file}, {width} x {height}")
