#!/usr/bin/env python3
"""Check a report of scripts/clock_power.tcl.

Every section must be there and every line must parse; the kinds must add up to the
clock network's row. Prints the clock network's total and exits 1 on any fault, and
on a total over the limit given with --max-mw.
"""

import re
import sys

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
ROW = re.compile(rf"^(?P<key>\S.*?)\s+(?P<count>[0-9]+)\s+(?P<wire>{NUMBER})((\s+{NUMBER}){{5}})$")
KINDS = [
    "root and trunk buffers", "repeaters", "leaf buffers", "balancing buffers", "dummy loads",
    "clock gates", "SRAM branch", "s_axil_aclk delay buffers", "fanout splits",
]

HEADER = [
    re.compile(r"^# clock-power: .+$"),
    re.compile(r"^# written by scripts/clock_power\.tcl \(make clock-power\); do not edit$"),
    re.compile(r"^database: \S+$"),
    re.compile(r"^parasitics: (extracted \(\S+\)|placement estimate)$"),
    re.compile(r"^activity: \S+$"),
    re.compile(r"^corner: typ_1p20V_25C$"),
    re.compile(r"^annotated: [0-9]+ of [0-9]+ pins \([0-9.]+%\)$"),
]

SECTIONS = {
    "clock network by kind": [
        re.compile(r"^kind\s+count\s+wire_um\s+net_sw_mW\s+pin_sw_mW\s+internal_mW\s+leakage_mW\s+total_mW$"),
        ROW,
        re.compile(r"^port nets wire_um [0-9]+$"),
    ],
    "cells by kind": [
        re.compile(r"^(" + "|".join(re.escape(kind) for kind in KINDS) + r")\s+sg13g2_\w+\s+[0-9]+$"),
    ],
    "clock network by level": [
        re.compile(r"^level\s+count\s+wire_um\s+net_sw_mW\s+pin_sw_mW\s+internal_mW\s+leakage_mW\s+total_mW$"),
        ROW,
    ],
    "clock groups": [
        re.compile(r"^group\s+sinks\s+cells\s+wire_um\s+total_mW\s+box_um$"),
        re.compile(rf"^\S+\s+[0-9]+\s+[0-9]+\s+[0-9]+\s+{NUMBER}\s+[0-9]+x[0-9]+$"),
    ],
    "registers": [
        re.compile(rf"^registers [0-9]+ internal_mW {NUMBER} clock_pin_internal_mW {NUMBER} data_internal_mW {NUMBER} "
                   rf"switching_mW {NUMBER} leakage_mW {NUMBER} total_mW {NUMBER}$"),
        re.compile(rf"^SRAMs [0-9]+ internal_mW {NUMBER} switching_mW {NUMBER} leakage_mW {NUMBER} total_mW {NUMBER}$"),
        re.compile(r"^other clock loads [0-9]+$"),
        re.compile(rf"^registers changing on under 10% of their clock edges [0-9]+ of them on ungated clocks [0-9]+ "
                   rf"clock_pin_internal_mW {NUMBER}$"),
        re.compile(rf"^worst clock-pin slew_ps {NUMBER} at \S+$"),
    ],
    "scan hops": [
        re.compile(r"^hops [0-9]+ distance_um [0-9]+ dedicated_nets [0-9]+ hop_buffers [0-9]+$"),
        re.compile(rf"^hop share of switching_mW {NUMBER} of nets carrying hops_mW {NUMBER} "
                   r"\(share estimated from pin and distance\)$"),
        re.compile(rf"^hop buffers internal_mW {NUMBER} leakage_mW {NUMBER}$"),
        re.compile(rf"^hops total_mW {NUMBER}$"),
    ],
    "totals": [
        re.compile(rf"^clock network total_mW {NUMBER}$"),
        re.compile(rf"^clock network and register clock pins_mW {NUMBER}$"),
    ],
}


def fail(message):
    print(f"clock-power-check: FAIL: {message}")
    sys.exit(1)


def main():
    arguments = sys.argv[1:]
    limit = None
    if len(arguments) == 3 and arguments[0] == "--max-mw":
        limit = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 1:
        fail("usage: clock_power_check.py [--max-mw LIMIT] REPORT")
    path = arguments[0]
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    section = None
    seen = {}
    kinds = {}
    network = None
    total = None
    for number, line in enumerate(lines, 1):
        if number <= len(HEADER):
            if not HEADER[number - 1].match(line):
                fail(f"{path}:{number}: unparsed header line: {line}")
            continue
        if line == "":
            continue
        if line.startswith("## "):
            section = line[3:]
            if section not in SECTIONS:
                fail(f"{path}:{number}: unknown section: {line}")
            if section in seen:
                fail(f"{path}:{number}: section given twice: {line}")
            seen[section] = 0
            continue
        if section is None or not any(pattern.match(line) for pattern in SECTIONS[section]):
            fail(f"{path}:{number}: unparsed line: {line}")
        seen[section] += 1
        if section == "clock network by kind":
            match = ROW.match(line)
            if match:
                values = [float(value) for value in match.group(4).split()]
                if match.group("key") == "clock network":
                    network = values
                elif match.group("key") in KINDS:
                    kinds[match.group("key")] = values
                else:
                    fail(f"{path}:{number}: unknown kind: {match.group('key')}")
        if section == "totals" and line.startswith("clock network total_mW "):
            total = float(line.split()[-1])

    if len(lines) < len(HEADER):
        fail(f"{path}: the header is cut short")
    for name in SECTIONS:
        if name not in seen:
            fail(f"{path}: missing section '{name}'")
        if seen[name] == 0:
            fail(f"{path}: section '{name}' is empty")
    missing = [kind for kind in KINDS if kind not in kinds]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    if network is None or total is None:
        fail(f"{path}: no clock network total")
    summed = sum(values[-1] for values in kinds.values())
    # Each row is rounded to 1 uW.
    if abs(summed - network[-1]) > 0.001 * len(KINDS) or abs(network[-1] - total) > 0.0005:
        fail(f"{path}: the kinds add up to {summed:.3f} mW, the network row says {network[-1]:.3f} and the total {total:.3f}")
    if limit is not None and total > limit:
        fail(f"{path}: clock network {total:.3f} mW, over the limit of {limit:.3f} mW")
    print(f"clock-power-check: {path}: {len(lines)} lines parsed, clock network {total:.3f} mW"
          + (f", limit {limit:.3f} mW" if limit is not None else ""))


if __name__ == "__main__":
    main()
