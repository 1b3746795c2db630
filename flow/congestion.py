import re
import sys

import klayout.db as kdb
import klayout.lay as klay

boxes_path, report_path, image_path = sys.argv[1:4]

# overflow bins, lightest first
shades = [(1, 0xf4a582), (3, 0xd6604d), (6, 0xb2182b), (10**9, 0x67001f)]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("vqm")
macro_layer = layout.layer(1, 0)
shade_layers = [layout.layer(10 + index, 0) for index in range(len(shades))]
outline = layout.layer(100, 0)
die = None

with open(boxes_path) as handle:
    for line in handle:
        group, *numbers = line.split()
        box = kdb.DBox(*map(float, numbers))
        if group == "die":
            die = box
        elif group == "macro":
            top.shapes(macro_layer).insert(box)

# one gcell per violation, shaded by its overflow
gcells = 0
with open(report_path) as handle:
    overflow = None
    for line in handle:
        found = re.search(r"overflow:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow is not None:
            box = kdb.DBox(*map(float, found.groups()))
            index = next(i for i, (limit, _) in enumerate(shades) if overflow <= limit)
            top.shapes(shade_layers[index]).insert(box)
            gcells += 1
            overflow = None

top.shapes(outline).insert(kdb.DPath([die.p1, kdb.DPoint(die.left, die.top), die.p2,
                                      kdb.DPoint(die.right, die.bottom), die.p1], 0.5))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
layers = [(macro_layer, 0x9a9a9a, 2)] + [(layer, colour, 0) for layer, (_, colour) in zip(shade_layers, shades)] \
    + [(outline, 0x000000, 0)]
for layer, colour, pattern in layers:
    info = layout.get_info(layer)
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(kdb.DBox(die.left - 2, die.bottom - 2, die.right + 2, die.top + 2))
view.save_image(image_path, 1600, 820)
print(f"{gcells} congested gcells drawn")
