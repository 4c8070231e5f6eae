# GDS merge

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
extra_lefs = os.environ.get("PARTITION_LEFS", "").split()
extra_gds = os.environ.get("PARTITION_GDS", "").split()

# Read the DEF with the platform's layer map
# The LEF paths are given in full, because the technology file counts its own from the DEF's folder and
# drops the vias without an error where they are not found.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram_256x128")]
lefs += extra_lefs
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"stream: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Read the cell layouts
sources = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
sources += extra_gds
libraries = []
for source in sources:
    library = pya.Layout()
    library.read(source)
    libraries.append(library)

# Put each cell's layout in place of its LEF view
# Instances keep their cells, so that each cell can be held to its library's layout.
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.lower().startswith("via"):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# Accept a LEF view only for the SRAMs, which ship no layout
unexpected = [name for name in missing if not name.startswith("fakeram_") and "_ASAP7_75t_" in name]
print(f"stream: {replaced} cells replaced, LEF views kept for {sorted(missing)}")
if unexpected:
    print(f"stream: no layout for {unexpected}")
    sys.exit(1)

# Join copies of the same cell
# A partition brings its own copies of the standard cells and SRAM views, which are merged into the top's.
# Vias are left alone, because each level's DEF names its own vias alike whatever their cut arrays.
library_names = {cell.name for library in libraries for cell in library.each_cell()}
for cell in list(layout.each_cell()):
    base = cell.name.split("$")[0]
    shared = base in library_names or base.startswith("fakeram_")
    if base != cell.name and shared and layout.has_cell(base):
        # Repoint each instance in its parent. A copy of the instance array would leave the parent unchanged,
        # and deleting the copy would then delete its instances too.
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = layout.cell(base).cell_index()
        layout.delete_cell(cell.cell_index())

layout.write(gds_file)
print(f"stream: wrote {gds_file}")
