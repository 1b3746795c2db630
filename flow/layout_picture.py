"""Draws the routed layout from the GDS into a PNG.

Usage: python3 flow/layout_picture.py LAYOUT.gds PICTURE.png [WIDTH]

Only the routing layers M3 to M7 and the cell boundaries are shown, so
that the picture reads at README size: M2 carries the rails, which hide
everything else at this scale. The macros have no layout in the kit,
so they show as their boundary and the straps above them.
"""
import sys

import klayout.lay as klay

gds_path, png_path = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# GDS layer, colour
layers = [

    (30, 0x66ccee),  # M3
    (40, 0x228833),  # M4
    (50, 0xccbb44),  # M5
    (60, 0xee6677),  # M6
    (70, 0xaa3377),  # M7
]

view = klay.LayoutView()
view.load_layout(gds_path, True)
view.clear_layers()
for number, colour in layers:
    props = klay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
boundary = klay.LayerPropertiesNode()
boundary.source = "100/0@1"
boundary.frame_color = 0xbbbbbb
boundary.fill_color = 0xbbbbbb
boundary.dither_pattern = 1
boundary.width = 0
view.insert_layer(view.end_layers(), boundary)

view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
height = width // 2 + 20
view.save_image(png_path, width, height)
print(f"wrote {png_path}")
