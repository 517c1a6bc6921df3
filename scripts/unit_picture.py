# Placement picture by unit

import os
import re
import struct
import subprocess
import tempfile
import zlib

import numpy
import odb

UNITS = ["u_lane0", "u_lane1", "u_regfile", "u_sequencer", "u_axil"]
TREE = "clock tree"
OTHER = "top level"
CLASSES = UNITS + [TREE, OTHER]
COLORS = {
    "u_lane0": (31, 119, 180),
    "u_lane1": (255, 127, 14),
    "u_regfile": (214, 39, 40),
    "u_sequencer": (44, 160, 44),
    "u_axil": (148, 103, 189),
    TREE: (40, 40, 40),
    OTHER: (190, 190, 190),
}
PHYSICAL = ("CORE_SPACER", "CORE_ANTENNACELL", "CORE_WELLTAP", "ENDCAP")
BACKGROUND = (255, 255, 255)
MACRO_FILL = (236, 236, 236)
INK = (30, 30, 30)
PIXELS_WIDE = 900
MARGIN = 34
LEGEND_WIDTH = 250


# OpenROAD turns SystemExit into a traceback, so the process ends here directly.
def fail(message):
    print(f"unit-picture: FAIL: {message}", flush=True)
    os._exit(1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def classify(inst):
    name = inst.getName()
    master = inst.getMaster()
    match = re.match(r"^(u_[a-z0-9_]+)[/.]", name)
    unit = match.group(1) if match else None

    # Tree buffers and dummy loads keep the unit name where the tree builder
    # hung them inside a unit, so they are found by their clock nets instead.
    if re.search(r"_(buf|inv)_[0-9]+$", master.getName()):
        for term in inst.getITerms():
            net = term.getNet()
            if net is not None and net.getSigType() == "CLOCK" and not term.isOutputSignal():
                return TREE
    if unit in UNITS:
        return unit
    return OTHER


def inner_span(centres, area):
    order = numpy.argsort(centres)
    share = numpy.cumsum(area[order]) / numpy.sum(area)
    return centres[order][numpy.searchsorted(share, 0.05)], centres[order][numpy.searchsorted(share, 0.95)]


# Read the database
database_path = os.environ.get("UNIT_PICTURE_DB", "build/orfs/results/ihp-sg13g2/monreale_dmc/base/6_final.odb")
picture_path = os.environ.get("UNIT_PICTURE_PNG", "runs/placement_units.png")
if not os.path.isfile(database_path):
    fail(f"missing database {database_path}")
print(f"unit-picture: reading {database_path}")
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    fail(f"{database_path} holds no design")
block = database.getChip().getBlock()
scale_dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_left = die.xMin() / scale_dbu
die_bottom = die.yMin() / scale_dbu
die_width = die.dx() / scale_dbu
die_height = die.dy() / scale_dbu

# Sort the instances
boxes = {kind: [] for kind in CLASSES}
macros = []
physical = 0
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType().startswith(PHYSICAL):
        physical += 1
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    boxes[classify(inst)].append((box.xMin() / scale_dbu - die_left, box.yMin() / scale_dbu - die_bottom,
                                  box.xMax() / scale_dbu - die_left, box.yMax() / scale_dbu - die_bottom))
print(f"unit-picture: {sum(len(found) for found in boxes.values())} logic cells, {len(macros)} macros, "
      f"{physical} fill, tap and antenna cells left out")

# Check that every unit and macro is there
if unplaced:
    fail(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
for unit in UNITS:
    if not boxes[unit]:
        fail(f"unit {unit} has no cells in {database_path}")
if len(macros) != 6:
    fail(f"expected 6 macros, found {len(macros)}")

# Report each class
# Coordinates count from the lower left corner of the die. The inner box
# holds the middle 90% of the cell area in each direction, since a few
# stray cells stretch the bounding box.
print(f"unit-picture: {'class':12s} {'cells':>6s} {'area um2':>9s} {'centroid':>11s}   "
      f"{'bounding box x, y':>22s}   {'inner 90% x, y':>22s}")
statistics = {}
for kind in CLASSES:
    array = numpy.array(boxes[kind]).reshape(-1, 4)
    area = (array[:, 2] - array[:, 0]) * (array[:, 3] - array[:, 1])
    centres_x = (array[:, 0] + array[:, 2]) / 2
    centres_y = (array[:, 1] + array[:, 3]) / 2
    centre_x = numpy.sum(area * centres_x) / numpy.sum(area)
    centre_y = numpy.sum(area * centres_y) / numpy.sum(area)
    inner_x = inner_span(centres_x, area)
    inner_y = inner_span(centres_y, area)
    statistics[kind] = (len(array), numpy.sum(area))
    print(f"unit-picture: {kind:12s} {len(array):6d} {numpy.sum(area):9.0f} {centre_x:5.0f},{centre_y:5.0f}   "
          f"{array[:, 0].min():5.0f}-{array[:, 2].max():4.0f}, {array[:, 1].min():5.0f}-{array[:, 3].max():4.0f}   "
          f"{inner_x[0]:5.0f}-{inner_x[1]:4.0f}, {inner_y[0]:5.0f}-{inner_y[1]:4.0f}")

# Spread each cell's area over the pixels it covers
# Pixel rows count from the top, so y is flipped here and nowhere else.
pixel = die_width / PIXELS_WIDE
width = PIXELS_WIDE
height = int(round(die_height / pixel))
cover = numpy.zeros((len(CLASSES), height, width))
for index, kind in enumerate(CLASSES):
    for left, bottom, right, top in boxes[kind]:
        column_from = int(left / pixel)
        column_to = min(int(right / pixel), width - 1)
        row_from = int((die_height - top) / pixel)
        row_to = min(int((die_height - bottom) / pixel), height - 1)
        columns = numpy.arange(column_from, column_to + 1)
        rows = numpy.arange(row_from, row_to + 1)
        overlap_x = numpy.minimum(right, (columns + 1) * pixel) - numpy.maximum(left, columns * pixel)
        overlap_y = (numpy.minimum(die_height - bottom, (rows + 1) * pixel)
                     - numpy.maximum(die_height - top, rows * pixel))
        cover[index, row_from:row_to + 1, column_from:column_to + 1] += numpy.outer(overlap_y, overlap_x)
cover /= pixel * pixel

# Smooth over 5 by 5 pixels and paint the leading class
# Tree buffers never lead a pixel, so each is drawn as a dot on top.
padded = numpy.pad(cover, ((0, 0), (2, 2), (2, 2)))
smooth = sum(padded[:, row:row + height, column:column + width] for row in range(5) for column in range(5)) / 25
leader = numpy.argmax(smooth[:CLASSES.index(TREE)], axis=0)
filled = smooth.sum(axis=0) > 0.1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:] = BACKGROUND
for index, kind in enumerate(CLASSES[:CLASSES.index(TREE)]):
    image[filled & (leader == index)] = COLORS[kind]
image[filled & (smooth[CLASSES.index(OTHER)] > smooth[:len(UNITS)].max(axis=0))] = COLORS[OTHER]
for left, bottom, right, top in boxes[TREE]:
    column = int((left + right) / 2 / pixel)
    row = int((die_height - (bottom + top) / 2) / pixel)
    image[row:row + 2, column:column + 2] = COLORS[TREE]


def to_pixels(box):
    return (int((box.xMin() / scale_dbu - die_left) / pixel), int((die_height - (box.yMax() / scale_dbu - die_bottom)) / pixel),
            int((box.xMax() / scale_dbu - die_left) / pixel) - 1, int((die_height - (box.yMin() / scale_dbu - die_bottom)) / pixel) - 1)


# Draw the macros with their pin edges
labels = []
for inst in sorted(macros, key=lambda found: found.getName()):
    left, top, right, bottom = to_pixels(inst.getBBox())
    image[top:bottom + 1, left:right + 1] = MACRO_FILL
    image[top:bottom + 1, [left, left + 1, right - 1, right]] = INK
    image[[top, top + 1, bottom - 1, bottom], left:right + 1] = INK
    pin_heights = [term.getAvgXY()[2] for term in inst.getITerms()
                   if term.getSigType() == "SIGNAL" and term.getNet() is not None]
    if not pin_heights:
        fail(f"macro {inst.getName()} has no connected signal pin")
    box = inst.getBBox()
    middle = sum(pin_heights) / len(pin_heights)
    pin_row = top if box.yMax() - middle < middle - box.yMin() else bottom - 4
    image[pin_row:pin_row + 5, left:right + 1] = INK
    labels.append((inst.getName(), inst.getMaster().getName(), (left + right) / 2, (top + bottom) / 2))

# Mark the ports on the die edge
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for box in (bpin_box for bpin in bterm.getBPins() for bpin_box in bpin.getBoxes()):
        column = int(((box.xMin() + box.xMax()) / 2 / scale_dbu - die_left) / pixel)
        row = int((die_height - ((box.yMin() + box.yMax()) / 2 / scale_dbu - die_bottom)) / pixel)
        image[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = INK

# Frame the die and leave room for the port names and the legend
image[[0, height - 1], :] = INK
image[:, [0, width - 1]] = INK
canvas = numpy.zeros((height + 2 * MARGIN, width + 2 * MARGIN + LEGEND_WIDTH, 3), dtype=numpy.uint8)
canvas[:] = BACKGROUND
canvas[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = image

# Draw the legend swatches
legend_left = width + 2 * MARGIN
legend_top = MARGIN + 30
row_step = 26
text = []
for index, kind in enumerate(CLASSES):
    top = legend_top + index * row_step
    canvas[top:top + 16, legend_left:legend_left + 16] = INK
    canvas[top + 1:top + 15, legend_left + 1:legend_left + 15] = COLORS[kind]
    count, area = statistics[kind]
    text.append(("NorthWest", legend_left + 24, top + 1, 13, f"{kind}  {count:,} cells"))
top = legend_top + len(CLASSES) * row_step
canvas[top:top + 16, legend_left:legend_left + 16] = INK
canvas[top + 2:top + 14, legend_left + 2:legend_left + 14] = MACRO_FILL
canvas[top + 11:top + 16, legend_left:legend_left + 16] = INK
text.append(("NorthWest", legend_left + 24, top + 1, 13, "SRAM macro, pin edge bold"))
top += row_step
canvas[top + 5:top + 12, legend_left + 5:legend_left + 12] = INK
text.append(("NorthWest", legend_left + 24, top + 1, 13, "port"))
text.append(("NorthWest", legend_left, MARGIN, 15, "Placement by unit"))
notes = ["Fill, tap and antenna cells are", "left out. Buffers named inside a",
         "unit count with that unit. Top", "level holds the other repair and",
         "hold buffers, ties, reset and", "SRAM wrapper cells."]
for index, line in enumerate(notes):
    text.append(("NorthWest", legend_left, top + row_step + 10 + 15 * index, 11, line))
text.append(("NorthWest", legend_left, MARGIN + height - 28, 11, os.path.basename(database_path)))
text.append(("NorthWest", legend_left, MARGIN + height - 13, 11, "make unit-picture"))

# Name the macros and the port edges
for name, master, column, row in labels:
    size = re.search(r"[0-9]+x[0-9]+", master).group(0)
    text.append(("Center", MARGIN + column, MARGIN + row - 9, 14, name))
    text.append(("Center", MARGIN + column, MARGIN + row + 9, 12, size))
text.append(("Center", MARGIN / 2, MARGIN + height / 2, 13, "s_axis_* (pixel in)"))
text.append(("Center", MARGIN + width + MARGIN / 2, MARGIN + height / 2, 13, "m_axis_* (pixel out)"))
text.append(("Center", MARGIN + width / 2, MARGIN / 2, 13, "clk, s_axil_*, resets, scan (north)"))

# Write the picture and letter it
# Text is drawn by ImageMagick, which has the fonts. Each centred label is
# placed by its offset from the middle of the canvas.
canvas_height, canvas_width, _ = canvas.shape
with tempfile.TemporaryDirectory() as scratch:
    plain = os.path.join(scratch, "plain.png")
    write_png(plain, canvas)
    command = ["convert", plain, "-font", "DejaVu-Sans", "-fill", "black"]
    for gravity, column, row, points, words in text:
        command += ["-gravity", gravity, "-pointsize", str(points)]
        rotation = "0x0"
        if gravity == "Center":
            column -= canvas_width / 2
            row -= canvas_height / 2
            if words.startswith(("s_axis", "m_axis")):
                rotation = "270x270"
        command += ["-annotate", f"{rotation}{column:+.0f}{row:+.0f}", words]
    command += ["-strip", "-colors", "64", f"PNG8:{picture_path}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or result.stderr.strip():
        fail(f"convert could not letter the picture: {result.stderr.strip()}")
print(f"unit-picture: wrote {picture_path}, {canvas_width} x {canvas_height} pixels, "
      f"{os.path.getsize(picture_path)} bytes")
