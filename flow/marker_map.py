import re
import sys
from collections import Counter

import klayout.db as kdb
import klayout.lay as klay

boxes_path, report_path, image_path = sys.argv[1:4]
tile = 5.0

# markers per tile, lightest first
shades = [(10, 0xfed976), (40, 0xfd8d3c), (100, 0xe31a1c), (10**9, 0x800026)]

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
if die is None:
    sys.exit(f"no die box in {boxes_path}")

# the router's report gives each marker's box on a line of its own
counts = Counter()
markers = 0
pattern = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")
with open(report_path) as handle:
    for line in handle:
        found = pattern.search(line)
        if found:
            left, bottom, right, top_y = map(float, found.groups())
            counts[(int((left + right) / 2 // tile), int((bottom + top_y) / 2 // tile))] += 1
            markers += 1
if markers == 0:
    sys.exit(f"no marker read from {report_path}")

for (column, row), count in counts.items():
    index = next(i for i, (limit, _) in enumerate(shades) if count <= limit)
    top.shapes(shade_layers[index]).insert(kdb.DBox(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))

top.shapes(outline).insert(kdb.DPath([die.p1, kdb.DPoint(die.left, die.top), die.p2,
                                      kdb.DPoint(die.right, die.bottom), die.p1], 0.5))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
layers = [(layer, colour, 0) for layer, (_, colour) in zip(shade_layers, shades)] \
    + [(macro_layer, 0x000000, 1), (outline, 0x000000, 0)]
for layer, colour, dither in layers:
    info = layout.get_info(layer)
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = 1 if layer == macro_layer else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_box(kdb.DBox(die.left - 2, die.bottom - 2, die.right + 2, die.top + 2))
view.save_image(image_path, 1600, 820)
bins = Counter(next(i for i, (limit, _) in enumerate(shades) if count <= limit) for count in counts.values())
print(f"{markers} markers in {len(counts)} tiles of {tile:g} um")
lower = 1
for index, (limit, _) in enumerate(shades):
    print(f"  tiles with {lower} to {limit if limit < 10**9 else 'more'} markers: {bins[index]}")
    lower = limit + 1
