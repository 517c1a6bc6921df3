# Fill inside the abstract

import sys

import klayout.db as db

METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22


def fail(message):
    print(f"fill-abstract: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: fill_abstract.py FILL_GDS ABSTRACT_LEF")
fill_path, lef_path = sys.argv[1:]

# Read the fill
layout = db.Layout()
try:
    layout.read(fill_path)
except RuntimeError as error:
    fail(f"cannot read {fill_path}: {error}")
top = layout.cell("monreale_dmc")
if top is None:
    fail(f"no cell monreale_dmc in {fill_path}")
units = round(1 / layout.dbu)

# Read the obstructions of the abstract
try:
    lines = open(lef_path).read().splitlines()
except OSError as error:
    fail(f"cannot read {lef_path}: {error}")
obstruction = {}
layer = None
inside = False
for number, line in enumerate(lines, 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "OBS":
        inside = True
    elif inside and words[0] == "END":
        inside = False
    elif inside and words[0] == "LAYER":
        layer = words[1]
    elif inside and words[0] == "RECT":
        try:
            x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
        except ValueError:
            fail(f"unparsed line {number} of {lef_path}: {line.strip()}")
        obstruction.setdefault(layer, db.Region()).insert(db.Box(x0, y0, x1, y1))

# Hold each layer's fill to its obstruction
outside_total = 0
for name, number in METALS.items():
    index = layout.find_layer(number, FILL_DATATYPE)
    if index is None:
        fail(f"no {name} fill in {fill_path}")
    if name not in obstruction:
        fail(f"no {name} obstruction in {lef_path}")
    fill = db.Region(top.begin_shapes_rec(index))
    outside = fill - obstruction[name]
    count = fill.count()
    outside_shapes = fill.interacting(outside).count() if not outside.is_empty() else 0
    outside_total += outside_shapes
    print(f"fill-abstract: {name}: {count} fill shapes, {outside_shapes} outside the obstruction")
if outside_total:
    fail(f"{outside_total} fill shapes lie outside the abstract's obstruction of their layer")
print(f"fill-abstract: PASS, every metal fill shape lies inside {lef_path}")
