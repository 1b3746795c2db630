import sys

import klayout.db as kdb
import klayout.lay as klay
import numpy as np

data_path, core_image, band_image = sys.argv[1:4]
data = np.load(data_path)

# one colour a bin, lightest first, then gcells with no tracks left
shades = list(zip(data["labels"], [0xffffcc, 0xfed976, 0xfd8d3c, 0xe31a1c, 0x800026, 0xd9d9d9]))
x_lines, y_lines, bins = data["x_lines"], data["y_lines"], data["bins"]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("vqm")
shade_layers = [layout.layer(10 + index, 0) for index in range(len(shades))]
macro_layer = layout.layer(1, 0)
outline = layout.layer(100, 0)

# one box per run of equal bins along a row
for row in range(bins.shape[0]):
    starts = np.flatnonzero(np.diff(bins[row], prepend=-1))
    ends = np.append(starts[1:], bins.shape[1])
    for start, end in zip(starts, ends):
        box = kdb.DBox(x_lines[start], y_lines[row], x_lines[end], y_lines[row + 1])
        top.shapes(shade_layers[bins[row, start]]).insert(box)

for box in data["macros"]:
    top.shapes(macro_layer).insert(kdb.DBox(*box))
core = kdb.DBox(*data["core"])
top.shapes(outline).insert(kdb.DPath([core.p1, kdb.DPoint(core.left, core.top), core.p2,
                                      kdb.DPoint(core.right, core.bottom), core.p1], 0.4))
band_bottom = float(data["band_bottom"])
top.shapes(outline).insert(kdb.DPath([kdb.DPoint(core.left, band_bottom),
                                      kdb.DPoint(core.right, band_bottom)], 0.2))

# legend to the east of the core, within the north band
step = 6.0
for index, (label, _) in enumerate(shades):
    top_y = core.top - index * step
    swatch = kdb.DBox(core.right + step, top_y - 0.8 * step, core.right + 1.8 * step, top_y)
    top.shapes(shade_layers[index]).insert(swatch)
    top.shapes(outline).insert(kdb.DText(str(label), core.right + 2.2 * step, top_y - 0.8 * step))

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", str(step * 0.7))
view.set_config("text-font", "0")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# macros as hollow frames over the shading
styles = [(layer, colour, 0) for layer, (_, colour) in zip(shade_layers, shades)]
styles += [(macro_layer, 0x000000, 1), (outline, 0x000000, 0)]
for layer, colour, pattern in styles:
    info = layout.get_info(layer)
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.width = 1 if layer == macro_layer else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
margin = 2.0
legend_right = core.right + 9 * step
view.zoom_box(kdb.DBox(core.left - margin, core.bottom - margin, legend_right, core.top + margin))
view.save_image(core_image, 2400, int(2400 * (core.height() + 2 * margin) / (legend_right - core.left + margin)))
view.zoom_box(kdb.DBox(core.left - margin, band_bottom - margin, legend_right, core.top + margin))
view.save_image(band_image, 3200, int(3200 * (core.top - band_bottom + 2 * margin) / (legend_right - core.left + margin)))
