#!/usr/bin/env python3
# Mask comparison by layer

import argparse
import hashlib
import os
import shlex
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    print("mask-diff: FAIL: the klayout module is missing (run with $PYTHON_EXE)")
    sys.exit(1)

METAL_LAYERS = [
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
    "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2",
]

# The kit's density deck builds each metal from drawing and filler less slit.
MASK_PURPOSES = ["drawing", "filler", "slit"]

POWER_GRID_LAYERS = ["Metal5", "TopVia1", "TopMetal1"]


def fail(message):
    print(f"mask-diff: FAIL: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def instance_key(layout, instance):
    return (layout.cell(instance.cell_index).name, str(instance.cplx_trans),
            str(instance.a), str(instance.b), instance.na, instance.nb)


def text_counts(texts):
    return Counter(str(text) for text in texts.each())


# Read the arguments
parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer by XOR.")
parser.add_argument("base")
parser.add_argument("revised")
parser.add_argument("top")
parser.add_argument("report")
parser.add_argument("--layer-map", default=os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
arguments = parser.parse_args()
start = time.time()

# Read the kit layer map
if not os.path.isfile(arguments.layer_map):
    fail(f"missing file {arguments.layer_map} (kit layer map)")
layer_names = {}
try:
    for entry in ElementTree.parse(arguments.layer_map).getroot().iter("properties"):
        source = entry.findtext("source")
        name = entry.findtext("name")
        if source is None or name is None:
            continue
        layer, datatype = source.strip().split("@")[0].split("/")
        layer_names[(int(layer), int(datatype))] = name.strip()
except (ElementTree.ParseError, ValueError) as error:
    fail(f"cannot parse the layer map {arguments.layer_map}: {error}")
if not layer_names:
    fail(f"no layers in the layer map {arguments.layer_map}")
print(f"mask-diff: {len(layer_names)} layers in {arguments.layer_map}")

# Read both layouts
layouts = {}
tops = {}
digests = {}
for role, path in (("base", arguments.base), ("revised", arguments.revised)):
    if not os.path.isfile(path):
        fail(f"missing file {path} ({role} GDS)")
    print(f"mask-diff: reading {role} {path}")
    digests[role] = sha256(path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {path}")
    layouts[role] = layout
    tops[role] = top
base, revised = layouts["base"], layouts["revised"]
base_top, revised_top = tops["base"], tops["revised"]
if abs(base.dbu - revised.dbu) > 1e-12:
    fail(f"database units differ ({base.dbu} um and {revised.dbu} um)")
dbu = base.dbu

# Name every layer
layer_keys = sorted({(info.layer, info.datatype) for layout in layouts.values()
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
unnamed = [f"{layer}/{datatype}" for layer, datatype in layer_keys if (layer, datatype) not in layer_names]
if unnamed:
    fail(f"layer {', '.join(unnamed)} not in the kit layer map")
print(f"mask-diff: {len(layer_keys)} layers in the two layouts")

# Compare the cells below the top
# A cell is shared only when its whole subtree matches, so that its instances can be
# left out of the XOR when they sit at the same place in both tops.
print("mask-diff: comparing the cells below the top")
different_cells = set()
for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    other = revised.cell(cell.name)
    if other is None or not db.LayoutDiff().compare(cell, other, db.LayoutDiff.NoLayerNames):
        different_cells.add(cell.name)
print(f"mask-diff: {len(different_cells)} cells differ below the top")

# Set aside the top instances found in one layout only
base_keys = Counter(instance_key(base, instance) for instance in base_top.each_inst())
revised_keys = Counter(instance_key(revised, instance) for instance in revised_top.each_inst())
shared_keys = Counter({key: count for key, count in (base_keys & revised_keys).items()
                       if key[0] not in different_cells})
own_cells = {}
for role in ("base", "revised"):
    layout = layouts[role]
    top = tops[role]
    remaining = Counter(shared_keys)
    own = layout.create_cell(f"{arguments.top}__mask_diff_own")
    for instance in top.each_inst():
        key = instance_key(layout, instance)
        if remaining[key] > 0:
            remaining[key] -= 1
        else:
            own.insert(instance.cell_inst)
    own_cells[role] = own
    print(f"mask-diff: {role} top has {own.child_instances()} instances that the other top lacks")

# XOR each layer
# Shapes and instances found in both tops are taken out first. The XOR of the full
# layouts lies inside the XOR of what is left, so it is then computed exactly, from the
# full layouts, only where that smaller XOR has area.
rows = []
for layer, datatype in layer_keys:
    layer_start = time.time()
    name = layer_names[(layer, datatype)]
    indexes = {role: layouts[role].find_layer(layer, datatype) for role in layouts}
    top_shapes = {}
    for role in layouts:
        region = db.Region()
        if indexes[role] is not None:
            region = db.Region(tops[role].shapes(indexes[role]))
        region.merged_semantics = False
        top_shapes[role] = region
    remainder = {}
    for role, other in (("base", "revised"), ("revised", "base")):
        region = top_shapes[role].not_in(top_shapes[other])
        if indexes[role] is not None:
            region += db.Region(own_cells[role].begin_shapes_rec(indexes[role]))
        region.merged_semantics = True
        remainder[role] = region
    difference = remainder["base"] ^ remainder["revised"]
    if not difference.is_empty():
        local = {}
        for role in layouts:
            local[role] = db.Region()
            if indexes[role] is not None:
                local[role] = db.Region(db.RecursiveShapeIterator(
                    layouts[role], tops[role], indexes[role], difference))
        difference = (local["base"] ^ local["revised"]) & difference
    area = difference.area() * dbu * dbu
    polygons = difference.count()

    # Compare the texts
    texts = {}
    for role in layouts:
        texts[role] = Counter()
        if indexes[role] is not None:
            texts[role] = text_counts(db.Texts(tops[role].shapes(indexes[role]))) \
                + text_counts(db.Texts(own_cells[role].begin_shapes_rec(indexes[role])))
    text_changes = sum((texts["base"] - texts["revised"]).values()) \
        + sum((texts["revised"] - texts["base"]).values())

    # Classify the layer
    stack_name, _, purpose = name.partition(".")
    if stack_name in METAL_LAYERS:
        group = "metal mask" if purpose in MASK_PURPOSES else "metal marker"
    else:
        group = "front-end"
    changed = polygons > 0 or text_changes > 0
    rows.append({
        "name": name, "gds": f"{layer}/{datatype}", "group": group, "stack": stack_name,
        "area": area, "polygons": polygons, "texts": text_changes, "changed": changed,
    })
    status = "changed" if changed else "unchanged"
    print(f"mask-diff: {name} {layer}/{datatype}: {status}, XOR {area:.6f} um2 in {polygons} polygons, "
          f"{text_changes} text changes ({time.time() - layer_start:.1f} s)")

# Collect the results
front_end = [row for row in rows if row["group"] == "front-end"]
front_end_changed = [row for row in front_end if row["changed"]]
power_grid_changed = [row for row in rows if row["stack"] in POWER_GRID_LAYERS and row["changed"]]
elapsed = time.time() - start

# Write the report
lines = []
command = shlex.join([sys.executable] + sys.argv)
lines.append("# Generated by scripts/mask_diff.py, do not edit")
lines.append(f"# Command: {command}")
lines.append(f"# Base:    {arguments.base} sha256 {digests['base']}")
lines.append(f"# Revised: {arguments.revised} sha256 {digests['revised']}")
lines.append(f"# Top cell {arguments.top}, layer names from {arguments.layer_map}")
lines.append(f"# klayout {db.__version__}, database unit {dbu} um, run time {elapsed:.0f} s")
lines.append("")
lines.append("XOR of the flattened top cell, per layer")
lines.append("")
lines.append("Shapes and instances that both tops hold at the same place are set aside first, and the")
lines.append("XOR of the full layouts is then taken where the rest differs. The area is that of the XOR")
lines.append("polygons, and texts counts the labels found in one layout only.")
lines.append("")
lines.append(f"{'layer':<22} {'gds':>7}  {'group':<12} {'xor_um2':>16} {'polygons':>9} {'texts':>6}  status")
for row in rows:
    status = "changed" if row["changed"] else "unchanged"
    lines.append(f"{row['name']:<22} {row['gds']:>7}  {row['group']:<12} {row['area']:>16.6f} "
                 f"{row['polygons']:>9} {row['texts']:>6}  {status}")
lines.append("")

lines.append("Metal stack in the kit layer map")
lines.append("")
lines.append("A metal-only revision may change every datatype of these layers. The mask of a metal")
lines.append("is its drawing and filler less its slit. The other datatypes (pin, label, text, net,")
lines.append("boundary or blockage, nofill and the extraction and probe markers) draw no mask.")
lines.append("")
for stack_name in METAL_LAYERS:
    entries = sorted((key, name) for key, name in layer_names.items() if name.partition(".")[0] == stack_name)
    masks = [f"{key[0]}/{key[1]} {name.partition('.')[2]}" for key, name in entries
             if name.partition(".")[2] in MASK_PURPOSES]
    markers = [f"{key[0]}/{key[1]} {name.partition('.')[2]}" for key, name in entries
               if name.partition(".")[2] not in MASK_PURPOSES]
    lines.append(f"{stack_name:<10} mask: {', '.join(masks)}")
    lines.append(f"{'':<10} marker: {', '.join(markers)}")
lines.append("")

lines.append("Front-end layers")
lines.append("")
lines.append("Every layer outside the metal stack is taken as a base layer below Metal1 and must be")
lines.append("unchanged. Markers such as prBoundary and TEXT are held to the same rule. Layers found")
lines.append("in neither layout are not listed.")
lines.append("")
for row in front_end:
    lines.append(f"{row['name']:<22} {row['gds']:>7}  {'changed' if row['changed'] else 'unchanged'}")
lines.append("")
if front_end_changed:
    names = ", ".join(f"{row['name']} {row['gds']}" for row in front_end_changed)
    lines.append(f"FAIL: front-end layers changed, {len(front_end_changed)} of {len(front_end)}: {names}")
else:
    lines.append(f"PASS: every front-end layer is unchanged ({len(front_end)} layers)")
lines.append("")

lines.append("Power grid layers")
lines.append("")
for row in power_grid_changed:
    lines.append(f"WARNING: power grid layer {row['name']} {row['gds']} changed, "
                 f"XOR {row['area']:.6f} um2 in {row['polygons']} polygons, {row['texts']} text changes")
if not power_grid_changed:
    lines.append("Metal5, TopVia1 and TopMetal1 are unchanged")
lines.append("")
lines.append(f"Result: {'FAIL' if front_end_changed else 'PASS'}")

os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
with open(arguments.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"mask-diff: wrote {arguments.report} in {elapsed:.0f} s")

# Print the verdict
for row in power_grid_changed:
    print(f"mask-diff: WARNING: power grid layer {row['name']} {row['gds']} changed "
          f"(XOR {row['area']:.6f} um2)")
if front_end_changed:
    names = ", ".join(f"{row['name']} {row['gds']}" for row in front_end_changed)
    fail(f"front-end layers changed: {names}")
print(f"mask-diff: PASS: every front-end layer is unchanged ({len(front_end)} layers)")
