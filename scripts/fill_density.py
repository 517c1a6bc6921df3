#!/usr/bin/env python3
# Layer density and fill clearance

import argparse
import fnmatch
import json
import os
import sys
import threading
import time

try:
    import klayout.db as db
except ImportError:
    print("fill-density: FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

start = time.time()

# Layer, the datatypes that add to its density, and the kit's limits by rule name
LAYERS = [
    ("Activ", 1, [0, 20, 22], ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3")),
    ("GatPoly", 5, [0, 22], ("GFil_g", None, None, None)),
    ("Metal1", 8, [0, 22], ("M1_j", "M1_k", "MFil_h", "MFil_k")),
    ("Metal2", 10, [0, 22], ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("Metal3", 30, [0, 22], ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("Metal4", 50, [0, 22], ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("Metal5", 67, [0, 22], ("Mn_j", "Mn_k", "MFil_h", "MFil_k")),
    ("TopMetal1", 126, [0, 22], ("TM1_c", "TM1_d", None, None)),
    ("TopMetal2", 134, [0, 22], ("TM2_c", "TM2_d", None, None)),
]
SLIT_DATATYPE = 24
FILL_DATATYPE = 22
WINDOW = 800.0
STEP = 400.0
TILE = 100.0

# Layers below Metal1 and markers, which tell a cell instance from a via
BACK_END_NUMBERS = {8, 9, 10, 19, 29, 30, 36, 49, 50, 63, 66, 67, 125, 126, 129, 133, 134, 160, 189}


def fail(message):
    print(f"fill-density: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"fill-density: {time.time() - start:5.0f} s  {message}", flush=True)


# Read the arguments
parser = argparse.ArgumentParser(description="Report layer density of a layout before and after fill.")
parser.add_argument("gds", nargs="+", help="layouts to compare, the unfilled one first")
parser.add_argument("--label", action="append", help="column label of each layout")
parser.add_argument("--top", default="monreale_dmc")
parser.add_argument("--macros", default="RM_IHPSG13_*", help="cell name pattern of the macros")
parser.add_argument("--report", required=True)
parser.add_argument("--check-fill", action="store_true",
                    help="also fail where the last layout's fill touches drawn shapes or a cell instance")
parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"))
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()
labels = arguments.label or [f"layout {index + 1}" for index in range(len(arguments.gds))]
if len(labels) != len(arguments.gds):
    fail(f"{len(labels)} labels for {len(arguments.gds)} layouts")

# Read the kit's limits
if not os.path.isfile(arguments.rules):
    fail(f"missing file {arguments.rules}")
try:
    with open(arguments.rules) as stream:
        rules = json.load(stream)["drc_rules"]
except (ValueError, KeyError) as error:
    fail(f"cannot read the limits in {arguments.rules}: {error}")
for entry in LAYERS:
    for key in entry[3]:
        if key is not None and key not in rules:
            fail(f"no limit {key} in {arguments.rules}")


class AreaSum(db.TileOutputReceiver):
    """Sums the areas that the tiles report."""

    def __init__(self):
        super().__init__()
        self.total = 0.0
        self.lock = threading.Lock()

    def put(self, ix, iy, tile, value, dbu, clip):
        with self.lock:
            self.total += value


def window_origins(low, high):
    origins = []
    position = low
    while position + WINDOW <= high + 1e-9:
        origins.append(position)
        position += STEP
    if not origins:
        return [low]
    if origins[-1] + WINDOW < high - 1e-9:
        origins.append(high - WINDOW)
    return origins


# Measure each layout
results = []
layouts = []
for path, label in zip(arguments.gds, labels):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    say(f"reading {label}: {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {path}")
    dbu = layout.dbu
    extent = top.bbox()
    if extent.empty():
        fail(f"{path} is empty")
    chip_area = extent.area()
    for name, number, datatypes, limits in LAYERS:
        if name != "TopMetal2" and layout.find_layer(number, 0) is None:
            fail(f"no {name} ({number}/0) in {path}")

    # Find the macros
    macros = db.Region()
    for instance in top.each_inst():
        if fnmatch.fnmatchcase(layout.cell(instance.cell_index).name, arguments.macros):
            macros.insert(instance.bbox())
    macros.merge()
    if macros.is_empty():
        fail(f"no instance of {arguments.macros} in {path}")

    # Build the windows, stepped from the die origin and flush with the top and right edges
    # Every window is a union of the cells between the window edges, so each layer is
    # measured once per cell.
    x_origins = window_origins(extent.left * dbu, extent.right * dbu)
    y_origins = window_origins(extent.bottom * dbu, extent.top * dbu)
    windows = [db.Box(int(round(x / dbu)), int(round(y / dbu)),
                      int(round((x + WINDOW) / dbu)), int(round((y + WINDOW) / dbu)))
               for x in x_origins for y in y_origins]
    x_edges = sorted({edge for window in windows for edge in (window.left, window.right)}
                     | {extent.left, extent.right})
    y_edges = sorted({edge for window in windows for edge in (window.bottom, window.top)}
                     | {extent.bottom, extent.top})
    cells = [db.Box(x0, y0, x1, y1) for x0, x1 in zip(x_edges, x_edges[1:]) for y0, y1 in zip(y_edges, y_edges[1:])
             if extent.contains(db.Point(x0, y0)) and extent.contains(db.Point(x1, y1))]

    layer_results = {}
    for name, number, datatypes, limits in LAYERS:
        present = [datatype for datatype in datatypes if layout.find_layer(number, datatype) is not None]

        # Merge the layer tile by tile in each cell
        terms = [f"d{datatype}" for datatype in present]
        expression = " + ".join(terms) if terms else "cell - cell"
        slit = layout.find_layer(number, SLIT_DATATYPE)
        if slit is not None:
            expression = f"({expression}) - slit"
        cell_areas = []
        cell_inside = []
        for cell in cells:
            processor = db.TilingProcessor()
            processor.dbu = dbu
            processor.threads = arguments.threads
            processor.frame = cell.to_dtype(dbu)
            processor.tile_size(TILE, TILE)
            # Keep every input alive until the run ends, since the processor holds no reference
            cell_region = db.Region(cell)
            iterators = {f"d{datatype}": top.begin_shapes_rec(layout.find_layer(number, datatype))
                         for datatype in present}
            if slit is not None:
                iterators["slit"] = top.begin_shapes_rec(slit)
            processor.input("cell", cell_region)
            processor.input("macros", macros)
            for key, iterator in iterators.items():
                processor.input(key, iterator)
            material = AreaSum()
            inside = AreaSum()
            processor.output("material", material)
            processor.output("inside", inside)
            processor.queue(f"var m = ({expression}) & _tile & cell; _output(material, m.area); "
                            "_output(inside, (m & macros).area)")
            processor.execute(f"{name} density")
            cell_areas.append(material.total)
            cell_inside.append(inside.total)
        area = sum(cell_areas)
        if abs(sum(cell.area() for cell in cells) - chip_area) > 0:
            fail("the window cells do not cover the layout extent")
        window_density = [sum(value for cell, value in zip(cells, cell_areas) if window.contains(cell.p1)
                              and window.contains(cell.p2)) / window.area() for window in windows]
        fill_index = layout.find_layer(number, FILL_DATATYPE)
        fill_area = 0
        fill_count = 0
        if fill_index is not None:
            fill = db.Region(top.begin_shapes_rec(fill_index))
            fill_count = fill.count()
            fill_area = fill.merged().area()
        lowest = windows[window_density.index(min(window_density))]
        layer_results[name] = {
            "global": area / chip_area, "min": min(window_density), "max": max(window_density),
            "lowest": (lowest.left * dbu, lowest.bottom * dbu),
            "macro_share": sum(cell_inside) / area if area else 0.0, "fill_area": fill_area * dbu * dbu,
            "fill_count": fill_count,
        }
        say(f"{label} {name}: {100 * area / chip_area:.2f}% global, windows "
            f"{100 * min(window_density):.2f}% to {100 * max(window_density):.2f}%")
    results.append(layer_results)
    layouts.append((layout, top, macros, extent))

# Write the report
lines = []
lines.append(f"# Written by scripts/fill_density.py (make fill, make grade-fill) on {', '.join(arguments.gds)}")
lines.append(f"# Top cell {arguments.top}, limits from {arguments.rules}")
lines.append("")
extent = layouts[-1][3]
dbu = layouts[-1][0].dbu
lines.append(f"Chip area: the layout extent, {extent.width() * dbu:.2f} x {extent.height() * dbu:.2f} um "
             f"({extent.area() * dbu * dbu:.0f} um2). Windows are {WINDOW:.0f} um squares stepped by "
             f"{STEP:.0f} um from the die origin, with a row and a column flush with the top and right edges.")
lines.append(f"Macros ({arguments.macros}) cover {layouts[-1][2].area() * dbu * dbu:.0f} um2. Density counts drawing, "
             "filler and (for Activ) mask, less slit. This report is for information; the kit's density deck is "
             "the judge.")
lines.append("")
header = f"{'layer':<10} {'limit global':>13} {'limit window':>13}"
for label in labels:
    header += f" | {label + ' global':>18} {'window min':>10} {'window max':>10} {'in macros':>9}"
lines.append(header)
for name, number, datatypes, limits in LAYERS:
    low, high, window_low, window_high = (rules[key] if key else None for key in limits)
    limit_global = f"{100 * low:.0f}..{100 * high:.0f}%" if high is not None else f">= {100 * low:.0f}%"
    limit_window = f"{100 * window_low:.0f}..{100 * window_high:.0f}%" if window_low is not None else "-"
    row = f"{name:<10} {limit_global:>13} {limit_window:>13}"
    for layer_results in results:
        entry = layer_results[name]
        row += (f" | {100 * entry['global']:>17.2f}% {100 * entry['min']:>9.2f}% {100 * entry['max']:>9.2f}%"
                f" {100 * entry['macro_share']:>8.1f}%")
    lines.append(row)
lines.append("")
lines.append("Lowest window of each layer in the last layout, by its lower left corner (um)")
lines.append("")
for name, number, datatypes, limits in LAYERS:
    entry = results[-1][name]
    lines.append(f"{name:<10} {entry['lowest'][0]:>8.2f} {entry['lowest'][1]:>8.2f}  {100 * entry['min']:.2f}%")
lines.append("")
lines.append("Fill shapes in the last layout")
lines.append("")
lines.append(f"{'layer':<10} {'shapes':>8} {'area um2':>12} {'of the die':>10}")
for name, number, datatypes, limits in LAYERS:
    entry = results[-1][name]
    lines.append(f"{name:<10} {entry['fill_count']:>8} {entry['fill_area']:>12.0f} "
                 f"{100 * entry['fill_area'] / (extent.area() * dbu * dbu):>9.2f}%")
lines.append("")

# Check the fill clearance of the last layout
failures = []
if arguments.check_fill:
    layout, top, macros, extent = layouts[-1]
    lines.append("Fill clearance in the last layout")
    lines.append("")
    front_end_layers = [index for index in layout.layer_indexes()
                        if layout.get_info(index).layer not in BACK_END_NUMBERS]
    holds_front_end = {}
    outlines = db.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in holds_front_end:
            cell = layout.cell(index)
            holds_front_end[index] = any(not cell.bbox_per_layer(layer).empty() for layer in front_end_layers)
        if holds_front_end[index]:
            outlines.insert(instance.bbox())
    if outlines.is_empty():
        fail("no cell instance found for the clearance check")
    lines.append(f"{'layer':<10} {'fill shapes':>11} {'touching drawn':>15} {'over a cell':>12}")
    for name, number, datatypes, limits in LAYERS:
        fill_index = layout.find_layer(number, FILL_DATATYPE)
        fill = db.Region() if fill_index is None else db.Region(top.begin_shapes_rec(fill_index))
        fill.merged_semantics = False
        drawn = db.Region()
        for datatype in (0, 2):
            index = layout.find_layer(number, datatype)
            if index is not None:
                drawn += db.Region(top.begin_shapes_rec(index))
        touching = fill.interacting(drawn).count()
        over_cells = fill.interacting(outlines).count() if name in ("Activ", "GatPoly") else 0
        lines.append(f"{name:<10} {fill.count():>11} {touching:>15} {over_cells if name in ('Activ', 'GatPoly') else '-':>12}")
        if touching:
            failures.append(f"{touching} {name} fill shapes touch or overlap drawn {name}")
        if over_cells:
            failures.append(f"{over_cells} {name} fill shapes touch or overlap a cell instance")
        say(f"{name}: {fill.count()} fill shapes, {touching} touching drawn {name}, {over_cells} over a cell")
    lines.append("")
    lines.append("Result: " + ("FAIL, " + "; ".join(failures) if failures else "PASS"))

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
say(f"wrote {arguments.report}")
for failure in failures:
    print(f"fill-density: FAIL: {failure}")
if failures:
    sys.exit(1)
if arguments.check_fill:
    print("fill-density: PASS: no fill shape touches a drawn shape of its layer or a cell instance")
