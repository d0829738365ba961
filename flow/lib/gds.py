# klayout -zz -r flow/lib/gds.py -rd design=NAME -rd def=FILE -rd out=FILE
#   -rd lefs="FILES" -rd gds="FILES" -rd allow_empty=REGEX [-rd picture=PNG]
import os
import re
import sys

import pya


# klayout ends a script that calls sys.exit with status 0, so a failure leaves by os._exit
def fail(message):
    print(f"gds: {message}", file=sys.stderr, flush=True)
    os._exit(1)


# layers and reader settings from the kit
technology = pya.Technology.create_technology("asap7")
technology.load(os.environ["FLOW_HOME"] + "/platforms/asap7/KLayout/asap7.lyt")
options = technology.load_layout_options
# the technology's LEF paths count from the folder of the DEF, so every LEF is named by its full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in the DEF")

# cells that the GDS files hold
# every cell that a GDS file or the list of empty cells names loses its LEF shapes and waits as a ghost
# cell, which a later read fills, while via cells keep what the DEF gave them.
libraries = []
names = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    libraries.append(path)
    names.update(cell.name for cell in library.each_cell())
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in names or (empty_allowed and empty_allowed.fullmatch(cell.name)):
        cell.clear()
        cell.ghost_cell = True

# merge
# partitions' GDS files come first, so a standard cell is filled once, from the first file that holds it
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in libraries:
    layout.read(path, merge)

# only the design's own tree goes out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

missing = []
for cell in result.each_cell():
    if cell.is_empty() and not (empty_allowed and empty_allowed.fullmatch(cell.name)):
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

result.write(out)
print(f"gds: wrote {out}, {result.cells()} cells")

# picture
# the routing layers are drawn in colours of their own, and the device layers are left out
# because they hide the wires
if globals().get("picture"):
    view = pya.LayoutView()
    view.load_layout(out, False)
    view.clear_layers()
    colours = {20: 0x3050FF, 30: 0x30C030, 40: 0xFF3030, 50: 0xF0C000, 60: 0xC040FF, 70: 0x40E0E0, 100: 0xFFFFFF}
    for layer, colour in colours.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if layer == 100 else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bounds = result.top_cell().dbbox()
    width = 2400
    view.save_image(picture, width, round(width * bounds.height() / bounds.width()))
    print(f"gds: drew {picture}")
