#!/usr/bin/env python3
# Layout fill of the block

import argparse
import multiprocessing
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    print("fill: FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

start = time.time()

FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
PIN_DATATYPE = 2
MANUFACTURING_GRID = 0.005
NO_METAL_FILL = (160, 0)

FRONT_END = {"Activ": 1, "GatPoly": 5}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
METAL_ORDER = list(METALS)
FILL_ORDER = list(FRONT_END) + METAL_ORDER

# Layers at and above Metal1, which the front-end fill does not look at
BACK_END_NUMBERS = {8, 9, 10, 19, 29, 30, 36, 49, 50, 66, 67, 125, 126, 129, 133, 134, 160, 189, 63}

# Front-end spacings of the filler rules (um)
ACTIV_SPACINGS = {(1, 0): 0.42, (5, 0): 1.1, (6, 0): 1.1, (31, 0): 1.0, (32, 0): 1.0, (26, 0): 1.0,
                  (46, 21): 1.5, (7, 21): 1.1, (28, 0): 1.1, (44, 0): 1.1, (1, 23): 0.0}
GATPOLY_SPACINGS = {(1, 0): 1.1, (5, 0): 1.1, (6, 0): 1.1, (14, 0): 1.1, (7, 21): 1.1, (28, 0): 1.1,
                    (31, 0): 1.1, (32, 0): 1.1, (26, 0): 1.1, (46, 21): 1.1, (44, 0): 1.1, (5, 23): 0.0}


def fail(message):
    print(f"fill: FAIL: {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"fill: {time.time() - start:5.0f} s  {message}", flush=True)


def tile_list(text):
    tiles = []
    for item in text.split(","):
        try:
            width, height = (float(value) for value in item.lower().split("x"))
        except ValueError:
            fail(f"cannot read tile size {item!r} (expected WIDTHxHEIGHT in um)")
        for value in (width, height):
            if value <= 0 or abs(value / MANUFACTURING_GRID - round(value / MANUFACTURING_GRID)) > 1e-6:
                fail(f"tile size {item} is not a positive multiple of the {MANUFACTURING_GRID} um grid")
        tiles.append((width, height))
    return tiles


# Read the arguments
parser = argparse.ArgumentParser(description="Generate layout fill for the block.")
parser.add_argument("--input", required=True, help="GDS to fill")
parser.add_argument("--feol-source", required=True, help="GDS whose layers below Metal1 set the front-end fill")
parser.add_argument("--keepout", help="keep-out file of scripts/fill_keepout.tcl")
parser.add_argument("--top", default="monreale_dmc")
parser.add_argument("--fill-gds", help="fill only")
parser.add_argument("--filled-gds", required=True, help="input with the fill merged into the top cell")
parser.add_argument("--boxes", help="fill rectangles, one line each")
parser.add_argument("--front-end-from", help="take Activ and GatPoly fill from this fill GDS and add no metal fill")
parser.add_argument("--layers", default=",".join(FILL_ORDER), help="layers to fill")
parser.add_argument("--die-margin", type=float, default=2.0)
parser.add_argument("--front-end-die-margin", type=float, default=2.0)
parser.add_argument("--jobs", type=int, default=4, help="layers filled side by side")
parser.add_argument("--phases", type=int, default=5, help="grid phases per tile size and axis, metal")
parser.add_argument("--front-end-phases", type=int, default=8, help="grid phases per tile size and axis, Activ and GatPoly")
parser.add_argument("--metal-tiles", default="5x5,5x4,4x5,4x4,5x3,3x5,3x3,5x2,2x5,2x2")
parser.add_argument("--metal-tile-space", type=float, default=1.2)
parser.add_argument("--metal-drawn-space", type=float, default=1.0)
parser.add_argument("--macro-margin", type=float, default=2.0)
parser.add_argument("--macro-pin-margin", type=float, default=2.0)
parser.add_argument("--block-pin-margin", type=float, default=5.0)
parser.add_argument("--clock-space", type=float, default=2.5)
parser.add_argument("--clock-footprint", type=float, default=0.5)
parser.add_argument("--clock-reach", type=int, default=9, help="layers above and below whose clock footprint is kept out")
parser.add_argument("--window-target", type=float, default=0.26, help="density that each 800 um window must reach")
parser.add_argument("--abstract", help="LEF abstract whose obstructions the metal fill must stay inside")
parser.add_argument("--read-space", type=float, default=2.0)
parser.add_argument("--read-footprint", type=float, default=0.5)
parser.add_argument("--top-tiles", default="10x10,10x5,5x10,5x5")
parser.add_argument("--top-tile-space", type=float, default=3.0)
parser.add_argument("--top-drawn-space", type=float, default=4.9)
parser.add_argument("--activ-tiles", default="5x5,5x4,4x5,4x4,5x3,3x5,3x3,5x2,2x5,2x2,5x1,1x5,1x1")
parser.add_argument("--activ-tile-space", type=float, default=1.0)
parser.add_argument("--gatpoly-tiles", default="5x1.4,1.4x5")
parser.add_argument("--gatpoly-space-x", type=float, default=5.0)
parser.add_argument("--gatpoly-space-y", type=float, default=1.1)
parser.add_argument("--gatpoly-activ-space", type=float, default=1.1)
parser.add_argument("--cell-margin", type=float, default=1.1)
arguments = parser.parse_args()
front_end_only = arguments.front_end_from is not None
selected = arguments.layers.split(",")
for name in selected:
    if name not in FILL_ORDER:
        fail(f"cannot fill layer {name} (layers: {', '.join(FILL_ORDER)})")
if not front_end_only and not (arguments.keepout and arguments.fill_gds and arguments.boxes):
    fail("--keepout, --fill-gds and --boxes are needed unless --front-end-from is given")

# Read the layouts
for path in filter(None, [arguments.input, arguments.feol_source, arguments.keepout, arguments.front_end_from]):
    if not os.path.isfile(path):
        fail(f"missing file {path}")


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {path}")
    return layout, top


say("settings: " + " ".join(sys.argv[1:]))
say(f"reading {arguments.input}")
layout, top = read_layout(arguments.input)
dbu = layout.dbu
if abs(dbu - 0.001) > 1e-12:
    fail(f"database unit is {dbu} um, not 0.001 um")


def units(value):
    return int(round(value / dbu))


die = top.bbox()
die_region = db.Region(die)
say(f"die {die.left} {die.bottom} {die.right} {die.top} (layout extent)")

# Read the keep-out file
keepout = {}
if not front_end_only:
    with open(arguments.keepout) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "DIE":
                    box = db.Box(*(int(value) for value in fields[1:5]))
                    if box != die:
                        fail(f"die of {arguments.keepout} {box} differs from the layout extent {die}")
                    continue
                class_name, layer = fields[0], fields[1]
                box = db.Box(*(int(value) for value in fields[2:6]))
                if len(fields) != 6:
                    raise ValueError
            except (ValueError, TypeError, IndexError):
                fail(f"cannot read line {number} of {arguments.keepout}: {line.strip()}")
            keepout.setdefault(class_name, {}).setdefault(layer, db.Region()).insert(box)
    for class_name in ("clock", "sram_read", "block_pin", "macro"):
        if class_name not in keepout:
            fail(f"no {class_name} shapes in {arguments.keepout}")


def keepout_region(class_name, layers):
    region = db.Region()
    for layer in layers:
        region += keepout.get(class_name, {}).get(layer, db.Region())
    return region


def flat_region(source_layout, source_top, layer, datatype, skip_cells=()):
    index = source_layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    shapes = source_top.begin_shapes_rec(index)
    if skip_cells:
        shapes.unselect_cells(list(skip_cells))
    return db.Region(shapes)


# Place tiles of decreasing size into a region
# Each pass fills what the earlier ones left, kept one tile space away from their tiles.
scratch = db.Layout()
scratch.dbu = dbu
scratch_top = scratch.create_cell("scratch")
scratch_layer = scratch.layer(0, 0)


def place_tiles(label, region, tiles, space_x, space_y, phases):
    grid = units(MANUFACTURING_GRID)
    boxes = []
    remaining = region.merged()
    for width, height in tiles:
        tile = db.Box(0, 0, units(width), units(height))
        tile_cell = scratch.create_cell(f"tile_{width}x{height}")
        tile_cell.shapes(scratch_layer).insert(tile)
        pitch_x = units(width + space_x)
        pitch_y = units(height + space_y)
        placed = 0
        for phase_x in range(phases):
            for phase_y in range(phases):
                if remaining.is_empty():
                    break
                offset_x = phase_x * pitch_x // phases // grid * grid
                offset_y = phase_y * pitch_y // phases // grid * grid
                origin = db.Point(die.left + offset_x, die.bottom + offset_y)
                # Polygons that take no tile come back apart from the parts left around tiles
                left = db.Region()
                untouched = db.Region()
                scratch_top.fill_region(remaining, tile_cell.cell_index(), tile, db.Vector(pitch_x, 0),
                                        db.Vector(0, pitch_y), origin, left,
                                        db.Vector(units(space_x), units(space_y)), untouched)
                for instance in scratch_top.each_inst():
                    for transformation in instance.cell_inst.each_trans():
                        boxes.append(tile.transformed(transformation))
                        placed += 1
                scratch_top.clear_insts()
                remaining = left + untouched
        say(f"{label}: {width} x {height} um tiles: {placed}")
    return boxes


fill_boxes = {}

# Front-end fill
if front_end_only:
    say(f"taking the front-end fill from {arguments.front_end_from}")
    source_layout, source_top = read_layout(arguments.front_end_from)
    for name, number in FRONT_END.items():
        region = flat_region(source_layout, source_top, number, FILL_DATATYPE)
        fill_boxes[name] = [polygon.bbox() for polygon in region.each() if polygon.is_box()]
        if len(fill_boxes[name]) != region.count():
            fail(f"{name} fill in {arguments.front_end_from} holds shapes that are not boxes")
elif "Activ" in selected or "GatPoly" in selected:
    say(f"reading the front-end source {arguments.feol_source}")
    feol_layout, feol_top = read_layout(arguments.feol_source)
    if feol_top.bbox() != die:
        fail(f"extent of {arguments.feol_source} {feol_top.bbox()} differs from {die}")

    # Find the cell instances, which are the instances holding front-end shapes
    front_end_layers = [index for index in feol_layout.layer_indexes()
                        if feol_layout.get_info(index).layer not in BACK_END_NUMBERS]
    holds_front_end = {}
    outlines = db.Region()
    cells = 0
    for instance in feol_top.each_inst():
        index = instance.cell_index
        if index not in holds_front_end:
            cell = feol_layout.cell(index)
            holds_front_end[index] = any(not cell.bbox_per_layer(layer).empty() for layer in front_end_layers)
        if holds_front_end[index]:
            outlines.insert(instance.bbox())
            cells += 1
    outlines.merge()
    say(f"{cells} cell instances, {outlines.area() * dbu * dbu:.0f} um2 under their outlines")

    # Keep the fill off the cells and off the front-end shapes of the top cell
    # Every front-end shape of a cell lies inside the cell's extent, so the extent sized
    # by the largest spacing that applies keeps the fill clear of it.
    spacings = dict(ACTIV_SPACINGS)
    for key, space in GATPOLY_SPACINGS.items():
        spacings[key] = max(space, spacings.get(key, 0.0))
    margin = arguments.cell_margin
    for (layer, datatype), space in spacings.items():
        index = feol_layout.find_layer(layer, datatype)
        if index is not None and not feol_top.bbox_per_layer(index).empty() and space > margin:
            say(f"raising the cell margin to {space} um for layer {layer}/{datatype}")
            margin = space
    edge = die_region - die_region.sized(-units(arguments.front_end_die_margin))
    cell_blocked = outlines.sized(units(margin)) + edge

    def top_shapes(layer, datatype):
        index = feol_layout.find_layer(layer, datatype)
        return db.Region() if index is None else db.Region(feol_top.shapes(index))

    # Activ fill
    blocked = cell_blocked.dup()
    for (layer, datatype), space in ACTIV_SPACINGS.items():
        blocked += top_shapes(layer, datatype).sized(units(space))
    free = die_region - blocked
    say(f"Activ: {free.area() * dbu * dbu:.0f} um2 free")
    fill_boxes["Activ"] = place_tiles("Activ", free, tile_list(arguments.activ_tiles),
                                      arguments.activ_tile_space, arguments.activ_tile_space, arguments.front_end_phases)

    # GatPoly fill, kept from the Activ fill as from drawn Activ
    blocked = cell_blocked.dup()
    for (layer, datatype), space in GATPOLY_SPACINGS.items():
        blocked += top_shapes(layer, datatype).sized(units(space))
    blocked += db.Region(fill_boxes["Activ"]).sized(units(arguments.gatpoly_activ_space))
    free = die_region - blocked
    say(f"GatPoly: {free.area() * dbu * dbu:.0f} um2 free")
    fill_boxes["GatPoly"] = place_tiles("GatPoly", free, tile_list(arguments.gatpoly_tiles),
                                        arguments.gatpoly_space_x, arguments.gatpoly_space_y, arguments.front_end_phases)
    del feol_layout
    for name in FRONT_END:
        if name not in selected:
            del fill_boxes[name]

# Metal fill
if not front_end_only:
    # Take each macro's GDS extent with its outline
    macro_cells = set()
    macro_region = keepout_region("macro", ["ALL"])
    for outline in list(macro_region.each()):
        for instance in top.each_overlapping_inst(outline.bbox()):
            if instance.bbox().overlaps(outline.bbox()) and 2 * instance.bbox().area() > outline.area():
                macro_cells.add(instance.cell_index)
                macro_region.insert(instance.bbox())
    macro_region.merge()
    if len(macro_cells) == 0:
        fail("no macro instance in the layout under the keep-out outlines")
    say(f"{len(macro_cells)} macro cells, {macro_region.area() * dbu * dbu:.0f} um2 under macros")
    edge = die_region - die_region.sized(-units(arguments.die_margin))
    clock = {layer: keepout_region("clock", [layer]) for layer in METAL_ORDER}
    signal = {layer: keepout_region("sram_read", [layer]) + keepout_region("critical", [layer])
              for layer in METAL_ORDER}
    macro_pins = keepout_region("macro_pin", METAL_ORDER)

    # Read the drawn metal, which shields a clock wire from fill beyond it
    drawn_all = {}
    for layer_name in METAL_ORDER:
        outside = macro_cells if METAL_ORDER.index(layer_name) < 4 else ()
        drawn_all[layer_name] = (flat_region(layout, top, METALS[layer_name], 0, outside)
                                 + flat_region(layout, top, METALS[layer_name], PIN_DATATYPE, outside)).merged()

    # Read the abstract's obstructions
    # A chip router sees only the abstract, so fill outside its obstructions could meet a chip wire.
    obstruction = {}
    if arguments.abstract:
        layer_name = None
        in_obs = False
        with open(arguments.abstract) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "OBS":
                    in_obs = True
                elif in_obs and words[0] == "END":
                    in_obs = False
                elif in_obs and words[0] == "LAYER":
                    layer_name = words[1]
                elif in_obs and words[0] == "RECT":
                    x0, y0, x1, y1 = (units(float(value)) for value in words[1:5])
                    obstruction.setdefault(layer_name, db.Region()).insert(db.Box(x0, y0, x1, y1))
        for key in list(obstruction):
            obstruction[key].merge()
        missing = [name for name in METAL_ORDER if name not in obstruction]
        if missing:
            fail(f"{arguments.abstract} has no obstruction on {', '.join(missing)}")
        say(f"read the obstructions of {arguments.abstract}")

    # Density windows as the kit's deck places them
    # 800 um windows stepped by 400 um from the die corner, and a row and a column flush
    # with the top and right edges where the steps fall short of them.
    window = units(800.0)
    step = units(400.0)

    def window_starts(low, high):
        starts = list(range(low, high - window + 1, step)) or [low]
        if starts[-1] + window < high:
            starts.append(high - window)
        return starts

    windows = [db.Box(x, y, x + window, y + window)
               for x in window_starts(die.left, die.right) for y in window_starts(die.bottom, die.top)]

    def blocked_region(name, clock_space, clock_reach, clock_footprint):
        number = METALS[name]
        position = METAL_ORDER.index(name)
        top_metal = name == "TopMetal1"
        skip = macro_cells if position < 4 else ()
        drawn = flat_region(layout, top, number, 0, skip) + flat_region(layout, top, number, PIN_DATATYPE, skip)
        nofill = flat_region(layout, top, number, NOFILL_DATATYPE) + flat_region(layout, top, *NO_METAL_FILL)
        space = arguments.top_drawn_space if top_metal else arguments.metal_drawn_space
        blocked = drawn.sized(units(space)) + nofill + edge
        if obstruction:
            blocked += die_region - obstruction[name].sized(-units(space))
        if position < 4:
            blocked += macro_region.sized(units(arguments.macro_margin))
        else:
            blocked += macro_pins.sized(units(arguments.macro_pin_margin))
        blocked += keepout_region("block_pin", [name]).sized(units(arguments.block_pin_margin))
        blocked += clock[name].sized(units(clock_space))
        for other in METAL_ORDER:
            other_position = METAL_ORDER.index(other)
            if other != name and abs(other_position - position) <= clock_reach:
                low, high = sorted((position, other_position))
                footprint = clock[other].sized(units(clock_footprint))
                for between in METAL_ORDER[low + 1:high]:
                    footprint -= drawn_all[between]
                blocked += footprint
        blocked += signal[name].sized(units(arguments.read_space))
        for adjacent in METAL_ORDER[max(position - 1, 0):position + 2]:
            if adjacent != name:
                blocked += signal[adjacent].sized(units(arguments.read_footprint))
        return blocked

    def metal_fill(name):
        top_metal = name == "TopMetal1"
        if top_metal:
            tiles, tile_space = tile_list(arguments.top_tiles), arguments.top_tile_space
        else:
            tiles, tile_space = tile_list(arguments.metal_tiles), arguments.metal_tile_space

        # Fill with the full clock keep-out
        free = die_region - blocked_region(name, arguments.clock_space, arguments.clock_reach, arguments.clock_footprint)
        say(f"{name}: {free.area() * dbu * dbu:.0f} um2 free")
        boxes = place_tiles(name, free, tiles, tile_space, tile_space, arguments.phases)
        if top_metal or arguments.window_target <= 0:
            return name, [(box.left, box.bottom, box.right, box.top) for box in boxes]

        # Raise the windows that stay below the target
        # Each level brings the fill nearer the clock nets, and a level is used only in the
        # windows that the levels before it left low.
        levels = [(2.0, 1, 0.5), (1.0, 0, 0.0), (arguments.metal_drawn_space, 0, 0.0)]
        drawn_here = (flat_region(layout, top, METALS[name], 0)
                      + flat_region(layout, top, METALS[name], PIN_DATATYPE)).merged()
        for clock_space, clock_reach, clock_footprint in levels:
            material = drawn_here + db.Region(boxes)
            low_windows = db.Region()
            for box in windows:
                ratio = (material & db.Region(box)).area() / box.area()
                if ratio < arguments.window_target:
                    low_windows.insert(box)
                    say(f"{name}: window {box.left // 1000} {box.bottom // 1000} at {100 * ratio:.2f}%, "
                        f"fill at {clock_space} um from clocks")
            if low_windows.is_empty():
                break
            low_windows.merge()

            # At the last level, fill the low windows again from empty, which packs them best
            if clock_space == levels[-1][0]:
                boxes = [polygon.bbox() for polygon in db.Region(boxes).not_interacting(low_windows).each()]
            free = die_region - blocked_region(name, clock_space, clock_reach, clock_footprint)
            free = (free & low_windows) - db.Region(boxes).sized(units(tile_space))
            boxes = boxes + place_tiles(name, free, tiles, tile_space, tile_space, arguments.phases)
        material = drawn_here + db.Region(boxes)
        lowest = min((material & db.Region(box)).area() / box.area() for box in windows)
        say(f"{name}: lowest window {100 * lowest:.2f}%")
        return name, [(box.left, box.bottom, box.right, box.top) for box in boxes]

    # Fill the metal layers side by side
    # Each layer is filled on its own, so the result does not depend on the job count.
    names = [name for name in METAL_ORDER if name in selected]
    with multiprocessing.get_context("fork").Pool(max(1, min(arguments.jobs, len(names) or 1))) as pool:
        for name, boxes in pool.imap(metal_fill, names):
            fill_boxes[name] = [db.Box(*box) for box in boxes]

# Sort the fill
for name in fill_boxes:
    fill_boxes[name] = sorted(fill_boxes[name], key=lambda box: (box.left, box.bottom, box.right, box.top))
    area = sum(box.area() for box in fill_boxes[name]) * dbu * dbu
    say(f"{name}: {len(fill_boxes[name])} fill shapes, {area:.0f} um2, {100 * area / (die.area() * dbu * dbu):.2f}% of the die")

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False


def layer_number(name):
    return FRONT_END.get(name, METALS.get(name))


# Write the fill alone
if arguments.fill_gds:
    fill_layout = db.Layout()
    fill_layout.dbu = dbu
    fill_top = fill_layout.create_cell(arguments.top)
    for name in FILL_ORDER:
        if name in fill_boxes:
            shapes = fill_top.shapes(fill_layout.layer(layer_number(name), FILL_DATATYPE))
            for box in fill_boxes[name]:
                shapes.insert(box)
    fill_layout.write(arguments.fill_gds, options)
    say(f"wrote {arguments.fill_gds}")

# Write the filled layout
for name in FILL_ORDER:
    if name in fill_boxes:
        index = layout.layer(layer_number(name), FILL_DATATYPE)
        if not top.shapes(index).is_empty():
            fail(f"{arguments.input} already holds {name} fill")
        shapes = top.shapes(index)
        for box in fill_boxes[name]:
            shapes.insert(box)
layout.write(arguments.filled_gds, options)
say(f"wrote {arguments.filled_gds}")

# Write the fill rectangles
if arguments.boxes:
    with open(arguments.boxes, "w") as stream:
        for name in FILL_ORDER:
            for box in fill_boxes.get(name, []):
                stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
    say(f"wrote {arguments.boxes}")
say(f"done in {time.time() - start:.0f} s")
