#!/usr/bin/env python3
# Wire capacitance of the small extraction case

import argparse
import re
import sys

WIRES = ["w0", "w1", "w2", "v0", "v1", "s"]
NEAR_FILL = ["w0", "w1", "w2", "v0", "v1"]


def fail(message):
    print("rcx-fill-case: FAIL: %s" % message)
    sys.exit(1)


# Total capacitance of each net in fF, from the typical corner's SPEF
def totals(folder):
    path = folder + "/typ_1p20V_25C.spef"
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    names = {}
    result = {}
    scale = None
    for line in lines:
        match = re.match(r"^\*C_UNIT ([0-9.]+) (PF|FF)$", line)
        if match:
            scale = float(match.group(1)) * (1e3 if match.group(2) == "PF" else 1.0)
            continue
        match = re.match(r"^(\*\d+) (\S+)$", line)
        if match:
            names[match.group(1)] = match.group(2)
            continue
        if line.startswith("*D_NET"):
            match = re.match(r"^\*D_NET (\S+) ([0-9.eE+-]+)$", line)
            if not match or scale is None:
                fail("unparsed line in %s: %s" % (path, line))
            result[names.get(match.group(1), match.group(1))] = float(match.group(2)) * scale
    missing = [wire for wire in WIRES if wire not in result]
    if missing:
        fail("%s has no net %s" % (path, ", ".join(missing)))
    return result


parser = argparse.ArgumentParser()
parser.add_argument("--none", required=True)
parser.add_argument("--dbfill", required=True)
parser.add_argument("--grounded", required=True)
parser.add_argument("--sweep", action="append", default=[], help="label=folder, fill beside or over wire s")
parser.add_argument("--tile-um", type=float, default=10.0, help="length of the sweep's tile along wire s")
arguments = parser.parse_args()

# Compare the three extractions
print("rcx-fill-case: reading %s, %s and %s" % (arguments.none, arguments.dbfill, arguments.grounded))
none = totals(arguments.none)
dbfill = totals(arguments.dbfill)
grounded = totals(arguments.grounded)
print("rcx-fill-case: total capacitance of each wire (fF), typ_1p20V_25C")
print("  %-5s %9s %9s %9s %9s" % ("Wire", "No fill", "dbFill", "Grounded", "Added"))
for wire in WIRES:
    print("  %-5s %9.3f %9.3f %9.3f %+9.3f" % (wire, none[wire], dbfill[wire], grounded[wire],
                                               grounded[wire] - none[wire]))

faults = []
changed = [wire for wire in WIRES if dbfill[wire] != none[wire]]
if changed:
    faults.append("the dbFill shapes change %s, so the extractor now sees DEF fill" % ", ".join(changed))
unchanged = [wire for wire in NEAR_FILL if grounded[wire] == none[wire]]
if unchanged:
    faults.append("the grounded fill leaves %s unchanged" % ", ".join(unchanged))

# Measure wire s against one fill tile
if arguments.sweep:
    print("rcx-fill-case: wire s (Metal3, 0.2 um wide) against one grounded fill tile %.0f um long" % arguments.tile_um)
    print("  %-26s %9s %9s %12s" % ("Tile", "Total fF", "Added fF", "Added aF/um"))
    print("  %-26s %9.3f %9s %12s" % ("none", none["s"], "", ""))
    for item in arguments.sweep:
        label, folder = item.split("=", 1)
        added = totals(folder)["s"] - none["s"]
        print("  %-26s %9.3f %+9.3f %+12.1f" % (label, none["s"] + added, added, added * 1e3 / arguments.tile_um))

for fault in faults:
    print("rcx-fill-case: FAIL: %s" % fault)
if faults:
    sys.exit(1)
print("rcx-fill-case: PASS, dbFill changes no wire and grounded fill changes every wire beside it")
