# Picture of a filled region

import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 9:
    print("fill-picture: FAIL: usage: fill_picture.py GDS PNG LAYER X0 Y0 X1 Y1 PIXELS")
    sys.exit(1)
gds, png, layer = sys.argv[1:4]
x0, y0, x1, y1 = (float(value) for value in sys.argv[4:8])
pixels = int(sys.argv[8])
if not os.path.isfile(gds):
    print(f"fill-picture: FAIL: missing file {gds}")
    sys.exit(1)
number = int(layer)

# Show one layer's drawn shapes in grey and its fill in orange
print(f"fill-picture: reading {gds}")
view = lay.LayoutView()
view.load_layout(gds, False)
view.clear_layers()
for datatype, color in ((0, 0x8c8c8c), (22, 0xff8c00)):
    node = lay.LayerProperties()
    node.source = f"{number}/{datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(pixels * (y1 - y0) / (x1 - x0))
view.save_image(png, pixels, height)
print(f"fill-picture: wrote {png}, layer {number}, {x1 - x0:.0f} x {y1 - y0:.0f} um")
