# Abstract check against the routed block

import os
import re
import sys

import odb

DESIGN = "monreale_dmc"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
failures = []


def stop(message):
    print(f"check-abstract: FAIL: {message}")
    sys.exit(1)


def miss(message):
    failures.append(message)
    print(f"check-abstract: FAIL: {message}")


def to_dbu(text):
    return round(float(text) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def show(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# Area of a union of rectangles, clipped to a window
def covered_area(rects, window):
    clipped = []
    for x0, y0, x1, y1 in rects:
        box = (max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                height += upper - bottom
                top = upper
            elif upper > top:
                height += upper - top
                top = upper
        area += height * (right - left)
    return area


# Read the layer names of the kit
def read_tech_layers(path):
    layers = {}
    name = None
    in_properties = False
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["PROPERTYDEFINITIONS"] or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = words[0] != "END"
        elif in_properties:
            continue
        elif len(words) >= 2 and words[0] == "LAYER" and name is None:
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name is not None:
            layers[name] = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == name:
            name = None
    return layers


# Read the abstract
# Only the statements that write_abstract_lef uses are read, and any other line
# stops the check, so that nothing in the abstract goes unchecked.
def read_abstract(path):
    macros = {}
    macro = pin = None
    in_port = in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        words = text.rstrip(";").split()
        key = words[0]
        where = f"{path}:{number}"

        if macro is None:
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or text in ("END UNITS", "END LIBRARY"):
                continue
            if key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "pins": {}, "obs": [], "class": None, "size": None, "origin": (0, 0)}
                macros[words[1]] = macro
                continue
        elif pin is None and not in_obs:
            if key == "FOREIGN" or key == "SYMMETRY" or key == "SITE":
                continue
            if key == "CLASS":
                macro["class"] = " ".join(words[1:])
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (to_dbu(words[1]), to_dbu(words[3]))
                continue
            if key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (to_dbu(words[1]), to_dbu(words[2]))
                continue
            if key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "where": where}
                if words[1] in macro["pins"]:
                    stop(f"{where}: pin {words[1]} is written twice")
                macro["pins"][words[1]] = pin
                continue
            if text == "OBS":
                in_obs = True
                layer = None
                continue
            if key == "END" and len(words) == 2 and words[1] == macro["name"]:
                macro = None
                continue
        elif pin is not None and not in_port:
            if key == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
                continue
            if key == "USE" and len(words) == 2:
                pin["use"] = words[1]
                continue
            if key == "SHAPE" or key.startswith("ANTENNA"):
                continue
            if text == "PORT":
                in_port = True
                layer = None
                continue
            if key == "END" and len(words) == 2 and words[1] == pin["name"]:
                pin = None
                continue
        else:
            if key == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if key == "RECT" and len(words) == 5 and layer is not None:
                rect = tuple(to_dbu(word) for word in words[1:])
                if rect[0] >= rect[2] or rect[1] >= rect[3]:
                    stop(f"{where}: empty rectangle")
                shape = (layer, rect)
                (pin["shapes"] if in_port else macro["obs"]).append(shape)
                continue
            if text == "END":
                in_port = in_obs = False
                continue
        stop(f"{where}: cannot read '{text}'")
    if macro is not None or pin is not None:
        stop(f"{path} ends inside a macro")
    return macros


# Read the inputs
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
tech_path = os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
lef_path = os.environ.get("ABSTRACT_LEF", "")
db_path = os.environ.get("ABSTRACT_DB", "")
pdn_path = os.environ.get("ABSTRACT_PDN", "flow/pdn.tcl")
for label, path in (("tech LEF", tech_path), ("abstract", lef_path), ("database", db_path), ("grid script", pdn_path)):
    if not path or not os.path.isfile(path):
        stop(f"missing {label} '{path}'")

tech_layers = read_tech_layers(tech_path)
for name in SIGNAL_LAYERS + [STRAP_LAYER, CHIP_LAYER]:
    if tech_layers.get(name) != "ROUTING":
        stop(f"{tech_path} has no routing layer {name}")
print(f"check-abstract: {len(tech_layers)} layers in {tech_path}")

macros = read_abstract(lef_path)
if list(macros) != [DESIGN]:
    stop(f"{lef_path} holds macros {sorted(macros)}, expected {DESIGN} alone")
macro = macros[DESIGN]
print(f"check-abstract: read {lef_path}, {len(macro['pins'])} pins, {len(macro['obs'])} obstruction rectangles")

pdn_text = open(pdn_path).read()
grid = {}
for name in ("strap_width", "strap_pitch"):
    found = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", pdn_text, re.M)
    if not found:
        stop(f"no {name} in {pdn_path}")
    grid[name] = to_dbu(found.group(1))

db = odb.dbDatabase.create()
db = odb.read_db(db, db_path)
if db is None or db.getChip() is None:
    stop(f"cannot read {db_path}")
block = db.getChip().getBlock()
if db.getTech().getDbUnitsPerMicron() != 1000:
    stop("the database does not use 1000 units per micron")
die = block.getDieArea()
die_rect = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
core = block.getCoreArea()
core_rect = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
print(f"check-abstract: read {db_path}, die {show(die_rect)}, {len(block.getBTerms())} ports")

# Check the macro
if macro["class"] != "BLOCK":
    miss(f"class is {macro['class']}, not BLOCK")
if macro["origin"] != (0, 0):
    miss(f"origin is {show(macro['origin'])}, not 0 0")
if macro["size"] != (die_rect[2] - die_rect[0], die_rect[3] - die_rect[1]):
    miss(f"size {macro['size'] and show(macro['size'])} differs from the die {show(die_rect)}")
used_layers = {layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}
used_layers |= {layer for layer, _ in macro["obs"]}
for layer in sorted(used_layers):
    if tech_layers.get(layer) != "ROUTING":
        miss(f"layer {layer} is not a routing layer of the kit")

# Check the supply pins against the TopMetal1 straps
pins = macro["pins"]
straps = {}
for net_name, use in SUPPLIES.items():
    net = block.findNet(net_name)
    if net is None:
        stop(f"the database has no net {net_name}")
    straps[net_name] = sorted(
        (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        for swire in net.getSWires() for box in swire.getWires()
        if not box.isVia() and box.getTechLayer().getName() == STRAP_LAYER)
    if not straps[net_name]:
        stop(f"the database has no {STRAP_LAYER} strap on {net_name}")

    pin = pins.get(net_name)
    if pin is None:
        miss(f"no pin {net_name}")
        continue
    if pin["use"] != use:
        miss(f"pin {net_name} has USE {pin['use'] or 'missing'}, not USE {use}")
    if pin["direction"] != "INOUT":
        miss(f"pin {net_name} has DIRECTION {pin['direction']}, not INOUT")
    other = sorted({layer for layer, _ in pin["shapes"] if layer != STRAP_LAYER})
    if other:
        miss(f"pin {net_name} has shapes on {', '.join(other)}")
    shapes = sorted(rect for layer, rect in pin["shapes"] if layer == STRAP_LAYER)
    if shapes != straps[net_name]:
        missing = [rect for rect in straps[net_name] if rect not in shapes]
        extra = [rect for rect in shapes if rect not in straps[net_name]]
        miss(f"pin {net_name} has {len(shapes)} {STRAP_LAYER} shapes against {len(straps[net_name])} straps "
             f"in the database ({len(missing)} missing, {len(extra)} not a strap)")
    widths = {rect[2] - rect[0] for rect in shapes}
    if widths != {grid["strap_width"]}:
        miss(f"pin {net_name} shapes are {', '.join(microns(w) for w in sorted(widths))} um wide, "
             f"the grid script draws {microns(grid['strap_width'])} um")
    if any(rect[3] - rect[1] < (core_rect[3] - core_rect[1]) // 2 for rect in shapes):
        miss(f"pin {net_name} has a shape shorter than half the core height")
    centers = sorted((rect[0] + rect[2]) // 2 for rect in shapes)
    steps = {second - first for first, second in zip(centers, centers[1:])}
    if len(centers) > 1 and steps != {grid["strap_pitch"]}:
        miss(f"pin {net_name} shapes step by {', '.join(microns(s) for s in sorted(steps))} um, "
             f"the grid script uses {microns(grid['strap_pitch'])} um")
    print(f"check-abstract: {net_name} USE {pin['use']}, {len(shapes)} {STRAP_LAYER} straps "
          f"{microns(min(widths, default=0))} um wide, {len(straps[net_name])} in the database")

# Check the obstructions
supply_rects = [rect for net_name in SUPPLIES if net_name in pins
                for layer, rect in pins[net_name]["shapes"] if layer == STRAP_LAYER]
obstruction = {}
for layer, rect in macro["obs"]:
    obstruction.setdefault(layer, []).append(rect)
covered = [strap for strap in supply_rects if any(overlap(rect, strap) for rect in obstruction.get(STRAP_LAYER, []))]
if covered:
    miss(f"{STRAP_LAYER} obstructions cover {len(covered)} of {len(supply_rects)} supply pin shapes, first {show(covered[0])}")
if obstruction.get(CHIP_LAYER):
    miss(f"{len(obstruction[CHIP_LAYER])} obstructions on {CHIP_LAYER}, first {show(obstruction[CHIP_LAYER][0])}")
on_chip_layer = sorted(name for name, pin in pins.items() if any(layer == CHIP_LAYER for layer, _ in pin["shapes"]))
if on_chip_layer:
    miss(f"pins on {CHIP_LAYER}: {', '.join(on_chip_layer[:5])}")

# Check that the block's own layers are closed to the chip
# The strap layer counts as closed within its spacing of a supply pin, which is
# where the abstract leaves it open.
core_area = (core_rect[2] - core_rect[0]) * (core_rect[3] - core_rect[1])
spacing = db.getTech().findLayer(STRAP_LAYER).getSpacing()
print(f"\n{'layer':<10} {'obstructions':>12} {'core covered':>13}")
for layer in SIGNAL_LAYERS + [STRAP_LAYER]:
    rects = list(obstruction.get(layer, []))
    if layer == STRAP_LAYER:
        rects += [(x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing) for x0, y0, x1, y1 in supply_rects]
    share = covered_area(rects, core_rect) / core_area
    print(f"{layer:<10} {len(obstruction.get(layer, [])):>12} {100 * share:>12.2f}%")
    if share < 1.0:
        miss(f"{layer} obstructions leave {100 * (1 - share):.3f}% of the core open")
print()

# Check the signal pins against the ports of the database
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    ports[bterm.getName()] = bterm
for name in sorted(set(ports) - set(pins)):
    miss(f"port {name} has no pin in the abstract")
for name in sorted(set(pins) - set(ports) - set(SUPPLIES)):
    miss(f"pin {name} is not a port of the database")
edges = {"west": 0, "east": 0, "south": 0, "north": 0}
for name in sorted(set(ports) & set(pins)):
    bterm = ports[name]
    pin = pins[name]
    if pin["direction"] != bterm.getIoType():
        miss(f"pin {name} has DIRECTION {pin['direction']}, the port is {bterm.getIoType()}")
    if pin["use"] not in ("SIGNAL", "CLOCK") or (pin["use"] == "CLOCK") != (bterm.getSigType() == "CLOCK"):
        miss(f"pin {name} has USE {pin['use']}, the port is {bterm.getSigType()}")
    boxes = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                   for bpin in bterm.getBPins() for box in bpin.getBoxes())
    shapes = sorted(pin["shapes"])
    if shapes != boxes:
        lef_text = ", ".join(f"{layer} {show(rect)}" for layer, rect in shapes)
        db_text = ", ".join(f"{layer} {show(rect)}" for layer, rect in boxes)
        miss(f"pin {name} is {lef_text or 'empty'}, the port is {db_text}")
    for layer, rect in shapes:
        inside = (rect[0] >= die_rect[0] and rect[1] >= die_rect[1] and rect[2] <= die_rect[2] and rect[3] <= die_rect[3])
        sides = [side for side, touch in (("west", rect[0] == die_rect[0]), ("east", rect[2] == die_rect[2]),
                                          ("south", rect[1] == die_rect[1]), ("north", rect[3] == die_rect[3])) if touch]
        if not inside or not sides:
            miss(f"pin {name} shape {layer} {show(rect)} is not on the die edge")
            continue
        if layer not in SIGNAL_LAYERS:
            miss(f"pin {name} is on {layer}, outside the signal layers")
        edges[sides[0]] += 1

print(f"{'edge':<6} {'pin shapes':>10}")
for side, count in edges.items():
    print(f"{side:<6} {count:>10}")
print()

if failures:
    print(f"check-abstract: FAIL, {len(failures)} faults in {lef_path}")
    sys.exit(1)
print(f"check-abstract: PASS, {lef_path} matches {db_path}")
