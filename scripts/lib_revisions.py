#!/usr/bin/env python3
# Standard-cell Liberty revisions

import argparse
import os
import re
import sys
from collections import Counter

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
OLD_DIR = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib"
NEW_DIR = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"
CELLS = "build/librev/masters.txt"
REPORT = "runs/lib_revisions.txt"
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
LIMIT_PERCENT = 5.0

# Entries below this share of the table's largest magnitude are compared against
# that floor, because constraints cross zero and a bare ratio there means nothing.
FLOOR_SHARE = 0.1


class LibertyError(Exception):
    pass


def fail(message):
    print(f"lib-revisions: FAIL: {message}")
    sys.exit(1)


# Liberty reader

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[(){};:,]|[^\s(){};:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(path, text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if token[0] == '"':
            tokens.append((token[1:-1], line, True))
        elif not (token[0].isspace() or token.startswith("/*") or token[0] == "\\"):
            tokens.append((token, line, False))
        line += token.count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    if not os.path.isfile(path):
        raise LibertyError(f"{path}: missing file")
    with open(path, encoding="utf-8", errors="strict") as handle:
        tokens = tokenize(path, handle.read())

    root = Group("file", [path], 0)
    stack = [root]
    index = 0
    count = len(tokens)

    def take(expected=None):
        nonlocal index
        if index >= count:
            opened = stack[-1]
            raise LibertyError(f"{path}: file ends inside {opened.kind} ({opened.name()}) "
                               f"opened at line {opened.line}")
        token = tokens[index]
        if expected is not None and (token[2] or token[0] != expected):
            raise LibertyError(f"{path}:{token[1]}: expected '{expected}', found '{token[0]}'")
        index += 1
        return token

    while index < count:
        word, line, quoted = take()
        if not quoted and word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}:{line}: '}}' without an open group")
            stack.pop()
            continue
        if quoted or word in "(){};:,":
            raise LibertyError(f"{path}:{line}: unexpected '{word}' where a statement starts")
        separator = take()
        if not separator[2] and separator[0] == ":":
            value = []
            while True:
                token = take()
                if not token[2] and token[0] == ";":
                    break
                if not token[2] and token[0] in "(){}:,":
                    raise LibertyError(f"{path}:{token[1]}: attribute {word} is not closed by ';'")
                value.append(token[0])
            if not value:
                raise LibertyError(f"{path}:{line}: attribute {word} has no value")
            stack[-1].attributes[word] = " ".join(value)
            continue
        if separator[2] or separator[0] != "(":
            raise LibertyError(f"{path}:{line}: statement {word} is neither an attribute nor a group")
        args = []
        while True:
            token = take()
            if not token[2] and token[0] == ")":
                break
            if not token[2] and token[0] == ",":
                continue
            if not token[2] and token[0] in "{};:(":
                raise LibertyError(f"{path}:{token[1]}: bad argument list of {word}")
            args.append(token[0])
        closer = take()
        if not closer[2] and closer[0] == "{":
            group = Group(word, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
        elif not closer[2] and closer[0] == ";":
            stack[-1].complex.setdefault(word, []).append(args)
        else:
            raise LibertyError(f"{path}:{closer[1]}: {word} (...) is followed by '{closer[0]}'")

    if len(stack) > 1:
        opened = stack[-1]
        raise LibertyError(f"{path}: file ends inside {opened.kind} ({opened.name()}) "
                           f"opened at line {opened.line}")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(path, group, text):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{path}:{group.line}: non-numeric entry in {group.kind}") from None


# Tables of one cell

class Table:
    def __init__(self, path, group, templates):
        template = templates.get(group.name(), {})
        self.index_1 = self.index(path, group, "index_1", template)
        self.index_2 = self.index(path, group, "index_2", template)
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"{path}:{group.line}: {group.kind} has no values")
        self.values = [numbers(path, group, row) for row in rows[0]]
        width = len(self.index_2 or self.index_1) or 1
        height = len(self.index_1) if self.index_2 else 1
        if len(self.values) != height or any(len(row) != width for row in self.values):
            raise LibertyError(f"{path}:{group.line}: {group.kind} values do not match its indices")

    @staticmethod
    def index(path, group, name, template):
        if name in group.complex:
            return numbers(path, group, " ".join(group.complex[name][0]))
        return template.get(name, [])

    def at(self, row, column):
        return self.values[row][column]

    def interpolate(self, first, second):
        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            low = 0
            while low < len(axis) - 2 and value > axis[low + 1]:
                low += 1
            return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

        if not self.index_1:
            return self.values[0][0]
        if not self.index_2:
            low, high, share = bracket(self.index_1, first)
            row = self.values[0]
            return row[low] + share * (row[high] - row[low])
        row_low, row_high, row_share = bracket(self.index_1, first)
        column_low, column_high, column_share = bracket(self.index_2, second)
        low = self.values[row_low][column_low] + column_share * (
            self.values[row_low][column_high] - self.values[row_low][column_low])
        high = self.values[row_high][column_low] + column_share * (
            self.values[row_high][column_high] - self.values[row_high][column_low])
        return low + row_share * (high - low)

    def points(self):
        last_row = len(self.values) - 1
        last_column = len(self.values[0]) - 1
        return {"min/min": (0, 0), "min/max": (0, last_column), "max/min": (last_row, 0),
                "max/max": (last_row, last_column), "mid": (last_row // 2, last_column // 2)}


class Cell:
    def __init__(self, path, group, templates):
        self.name = group.name()
        for name in ("area", "cell_leakage_power"):
            if name not in group.attributes:
                raise LibertyError(f"{path}:{group.line}: cell {self.name} has no {name}")
        self.area = float(group.attributes["area"])
        self.leakage = float(group.attributes["cell_leakage_power"])
        self.tables = {}
        for pin in group.children("pin"):
            for timing in pin.children("timing"):
                arc = (pin.name(), timing.attributes.get("related_pin", ""),
                       timing.attributes.get("timing_type", "combinational"),
                       timing.attributes.get("when", ""))
                self.add(path, timing, arc, templates)
            for power in pin.children("internal_power"):
                arc = (pin.name(), power.attributes.get("related_pin", ""), "internal_power",
                       power.attributes.get("when", ""))
                self.add(path, power, arc, templates)

    def add(self, path, group, arc, templates):
        for table in group.groups:
            if "values" not in table.complex:
                continue
            key = arc + (table.kind,)
            repeat = 1
            while key in self.tables:
                repeat += 1
                key = arc[:3] + (f"{arc[3]}#{repeat}", table.kind)
            self.tables[key] = Table(path, table, templates)


class Library:
    def __init__(self, path):
        self.path = path
        group = parse_liberty(path)
        self.name = group.name()
        self.revision = re.sub(r"^\$Revision:\s*|\s*\$$", "", group.attributes.get("revision", "?"))
        self.date = re.sub(r"^\$Date:\s*|\s*\$$", "", group.attributes.get("date", "?"))
        self.time_scale = {"1ns": 1000.0, "1ps": 1.0}.get(group.attributes.get("time_unit"))
        if self.time_scale is None:
            raise LibertyError(f"{path}: unexpected time_unit {group.attributes.get('time_unit')}")
        load_unit = [item.lower() for item in group.complex.get("capacitive_load_unit", [[]])[0]]
        self.capacitance_scale = {("1", "pf"): 1000.0, ("1", "ff"): 1.0}.get(tuple(load_unit))
        if self.capacitance_scale is None:
            raise LibertyError(f"{path}: unexpected capacitive_load_unit {load_unit}")
        templates = {}
        for kind in ("lu_table_template", "power_lut_template"):
            for template in group.children(kind):
                templates[template.name()] = {
                    name: numbers(path, template, " ".join(template.complex[name][0]))
                    for name in ("index_1", "index_2") if name in template.complex}
        self.cell_groups = {cell.name(): cell for cell in group.children("cell")}
        self.cells = {}
        self.templates = templates

    def cell(self, name):
        if name not in self.cells:
            if name not in self.cell_groups:
                raise LibertyError(f"{self.path}: cell {name} is missing")
            self.cells[name] = Cell(self.path, self.cell_groups[name], self.templates)
        return self.cells[name]


# Attributes of one cell, flattened to paths

def flatten(group, prefix, found):
    for name, value in group.attributes.items():
        found[f"{prefix}{name}"] = value
    for name, values in group.complex.items():
        if name not in ("values", "index_1", "index_2"):
            found[f"{prefix}{name}"] = " | ".join(", ".join(args) for args in values)
    seen = Counter()
    for child in group.groups:
        if "values" in child.complex:
            continue
        label = child.name() or ",".join(child.attributes.get(key, "") for key in
                                         ("related_pin", "timing_type", "when"))
        seen[(child.kind, label)] += 1
        suffix = f"#{seen[(child.kind, label)]}" if seen[(child.kind, label)] > 1 else ""
        flatten(child, f"{prefix}{child.kind}({label}){suffix}/", found)
    return found


def capacitances(path, group):
    found = {}
    for pin in group.children("pin"):
        if pin.attributes.get("direction") not in ("input", "inout"):
            continue
        entry = {}
        for edge in ("rise", "fall"):
            nominal = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
            if nominal is None:
                continue
            span = pin.complex.get(f"{edge}_capacitance_range", [[nominal, nominal]])[0]
            try:
                entry[edge] = (float(nominal), float(span[0]), float(span[1]))
            except (ValueError, IndexError):
                raise LibertyError(f"{path}:{pin.line}: bad {edge} capacitance of pin {pin.name()}") from None
        if entry:
            found[pin.name()] = entry
    return found


# Cell lists

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0",
            "supply1", "tri", "parameter", "localparam", "defparam", "specify", "function", "task"}


def read_cells(path):
    if not os.path.isfile(path):
        fail(f"missing cell list {path}")
    source = path
    counts = Counter()
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if path.endswith(".v"):
        for line in lines:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    elif path.endswith(".def"):
        inside = False
        for line in lines:
            if re.match(r"\s*COMPONENTS\s+\d+", line):
                inside = True
            elif re.match(r"\s*END\s+COMPONENTS", line):
                inside = False
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    else:
        for number, line in enumerate(lines, 1):
            if line.startswith("# masters of "):
                source = f"{line[13:].strip()} (listed in {path})"
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"\s*(\S+)\s+(\d+)\s*", line)
            if not match:
                fail(f"{path}:{number}: unparsed line {line!r}")
            counts[match.group(1)] += int(match.group(2))
    if not counts:
        fail(f"no cell instances found in {path}")
    return counts, source


GROUPS = [
    ("scan flip-flops", r"sg13g2_sdf"),
    ("flip-flops and latches", r"sg13g2_(df|dl[hl])"),
    ("clock gates", r"sg13g2_s?lgcp"),
    ("delay cells", r"sg13g2_dly"),
    ("buffers", r"sg13g2_buf_"),
    ("fill, decap, antenna, tie", r"sg13g2_(fill|decap|antenna|tie|sighold)"),
    ("logic", r"sg13g2_"),
]


def group_of(cell):
    for name, pattern in GROUPS:
        if re.match(pattern, cell):
            return name
    return "logic"


# Table comparison

class Change:
    def __init__(self, old, new):
        self.indices_differ = old.index_1 != new.index_1 or old.index_2 != new.index_2
        self.absolute = 0.0
        self.percent = 0.0
        if self.indices_differ:
            return
        largest = max(abs(value) for row in old.values for value in row)
        floor = FLOOR_SHARE * largest
        for old_row, new_row in zip(old.values, new.values):
            for before, after in zip(old_row, new_row):
                difference = after - before
                base = max(abs(before), floor)
                percent = 100.0 * difference / base if base else 0.0
                if abs(difference) > abs(self.absolute):
                    self.absolute = difference
                if abs(percent) > abs(self.percent):
                    self.percent = percent


# Report helpers

def fmt(value, width=7, digits=1):
    return f"{value:{width}.{digits}f}"


# Compare two capacitances in percent
def ratio(old, new):
    if old == 0:
        return 0.0 if new == 0 else 100.0
    return 100 * abs(new / old - 1)


# Show a capacitance range as its ends relative to nominal
def range_text(values):
    nominal, low, high = values
    if nominal == 0:
        return "-"
    return f"{100 * (low / nominal - 1):+.0f}/{100 * (high / nominal - 1):+.0f}%"


# Pick the unconditioned arc, else the first conditioned one
def timing_arc(cell, pin, related, timing_type, kind):
    found = [key for key in cell.tables
             if key[0] == pin and key[1] == related and key[2] == timing_type and key[4] == kind]
    found.sort(key=lambda key: (key[3] != "", key[3]))
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description="Compare two standard-cell Liberty revisions")
    parser.add_argument("--old", default=OLD_DIR, help="folder of the old revision")
    parser.add_argument("--new", default=NEW_DIR, help="folder of the new revision")
    parser.add_argument("--cells", default=CELLS, help="master list (master count), netlist (.v) or DEF")
    parser.add_argument("--slews", default="", help="data and clock slew in ns for one more constraint point")
    parser.add_argument("--report", default=REPORT)
    arguments = parser.parse_args()

    slews = None
    if arguments.slews:
        try:
            slews = tuple(float(value) for value in arguments.slews.split(","))
        except ValueError:
            fail(f"bad --slews {arguments.slews}")
        if len(slews) != 2:
            fail(f"--slews needs two values, got {arguments.slews}")

    # Read the cell list and both revisions
    counts, source = read_cells(arguments.cells)
    print(f"lib-revisions: {len(counts)} masters, {sum(counts.values())} instances in {arguments.cells}")
    libraries = {}
    for corner in CORNERS:
        for side, folder in (("old", arguments.old), ("new", arguments.new)):
            path = f"{folder}/sg13g2_stdcell_{corner}.lib"
            print(f"lib-revisions: reading {path}")
            try:
                libraries[(corner, side)] = Library(path)
            except (LibertyError, UnicodeDecodeError, ValueError) as error:
                fail(str(error))

    # Split the masters into library cells and macros
    used = []
    outside = []
    for master in sorted(counts):
        present = [side for side in ("old", "new")
                   if all(master in libraries[(corner, side)].cell_groups for corner in CORNERS)]
        if master.startswith("sg13g2_") or present:
            for corner in CORNERS:
                for side in ("old", "new"):
                    library = libraries[(corner, side)]
                    if master not in library.cell_groups:
                        fail(f"cell {master} ({counts[master]} instances) is missing from {library.path}")
            used.append(master)
        else:
            outside.append(master)
    if not used:
        fail(f"no standard cells of the library in {arguments.cells}")

    cells = {}
    pins = {}
    try:
        for corner in CORNERS:
            for side in ("old", "new"):
                library = libraries[(corner, side)]
                for master in used:
                    cells[(corner, side, master)] = library.cell(master)
                    pins[(corner, side, master)] = capacitances(library.path, library.cell_groups[master])
    except (LibertyError, ValueError) as error:
        fail(str(error))

    lines = []
    out = lines.append
    out(f"# Generated by scripts/lib_revisions.py from {arguments.old}/sg13g2_stdcell_CORNER.lib (old) "
        f"and {arguments.new}/sg13g2_stdcell_CORNER.lib (new)")
    fill = sum(counts[master] for master in used if master.startswith("sg13g2_fill_"))
    out(f"# Cells of {source}: {len(used)} library masters, {sum(counts[m] for m in used)} instances, "
        f"{sum(counts[m] for m in used) - fill} without fill cells.")
    if outside:
        out(f"# Not in these files: {', '.join(f'{m} ({counts[m]})' for m in outside)}.")
    out("# Changes are new minus old, times in ps, capacitance in fF.")

    # List the header revisions
    out("")
    out("Revisions")
    out(f"  {'corner':<17} {'old':<8} {'old date':<26} {'new':<8} {'new date':<26} cells old/new")
    for corner in CORNERS:
        old = libraries[(corner, "old")]
        new = libraries[(corner, "new")]
        out(f"  {corner:<17} {old.revision:<8} {old.date:<26} {new.revision:<8} {new.date:<26} "
            f"{len(old.cell_groups)}/{len(new.cell_groups)}")
    for corner in CORNERS:
        old_names = set(libraries[(corner, "old")].cell_groups)
        new_names = set(libraries[(corner, "new")].cell_groups)
        if old_names != new_names:
            out(f"  {corner}: only old {sorted(old_names - new_names)}, only new {sorted(new_names - old_names)}")

    # Compare every table of every used cell
    changes = {}
    arcs_differ = []
    for corner in CORNERS:
        for master in used:
            old = cells[(corner, "old", master)]
            new = cells[(corner, "new", master)]
            for key in sorted(set(old.tables) | set(new.tables)):
                if key not in old.tables or key not in new.tables:
                    arcs_differ.append((corner, master, key, "new" if key in new.tables else "old"))
                    continue
                changes[(corner, master, key)] = Change(old.tables[key], new.tables[key])
    indices_differ = [key for key, change in changes.items() if change.indices_differ]
    print(f"lib-revisions: compared {len(changes)} tables")

    def by_group(name):
        return [master for master in used if group_of(master) == name]

    def table_pair(corner, master, key):
        old = cells[(corner, "old", master)].tables[key]
        new = cells[(corner, "new", master)].tables[key]
        scale = libraries[(corner, "old")].time_scale
        return old, new, scale

    # Report the constraints of scan flip-flops and clock gates
    checked = by_group("scan flip-flops") + by_group("clock gates")
    if not by_group("scan flip-flops"):
        fail("no scan flip-flop among the used cells")
    out("")
    out("Setup and hold constraints: old value and change at (data slew, clock slew) = min/min and mid of the table")
    out(f"  {'cell':<17} {'pin':<4} {'check':<5} {'edge':<4} "
        + " ".join(f"{corner[:4] + ' min/min':>15} {'mid':>13}" for corner in CORNERS) + "  max|chg|")
    for master in checked:
        constrained = ["SCD", "D", "SCE"] if group_of(master) == "scan flip-flops" else ["GATE", "SCE"]
        for pin in constrained:
            for check in ("hold_rising", "setup_rising"):
                for kind in CONSTRAINT_TABLES:
                    key = timing_arc(cells[(CORNERS[0], "old", master)], pin, "CLK", check, kind)
                    if key is None:
                        fail(f"{master} has no {check} {kind} on {pin}")
                    fields = []
                    worst = 0.0
                    for corner in CORNERS:
                        old, new, scale = table_pair(corner, master, key)
                        middle = old.points()["mid"]
                        for row, column in ((0, 0), middle):
                            fields.append(f"{fmt(old.at(row, column) * scale)} {fmt((new.at(row, column) - old.at(row, column)) * scale, 5)}")
                        change = changes[(corner, master, key)]
                        worst = max(worst, abs(change.absolute * scale))
                    out(f"  {master:<17} {pin:<4} {check[:-7]:<5} {kind[:4]:<4} " + " ".join(
                        f"{fields[2 * i]:>15} {fields[2 * i + 1]:>13}" for i in range(len(CORNERS)))
                        + f"  {fmt(worst, 6)}")

    # Report every corner point of the data hold at the fast corner
    corner = "fast_1p32V_m40C"
    point_names = ["min/min", "min/max", "max/min", "max/max", "mid"]
    out("")
    out(f"Hold on SCD and D at {corner}: old value / change at each table point"
        + (f", and at the path point ({slews[0]}, {slews[1]}) ns" if slews else ""))
    out(f"  {'cell':<17} {'pin':<4} {'edge':<4} " + " ".join(f"{name:>14}" for name in point_names)
        + (f" {'path':>14}" if slews else ""))
    for master in by_group("scan flip-flops"):
        for pin in ("SCD", "D"):
            for kind in CONSTRAINT_TABLES:
                key = timing_arc(cells[(corner, "old", master)], pin, "CLK", "hold_rising", kind)
                old, new, scale = table_pair(corner, master, key)
                places = old.points()
                values = [(old.at(*places[name]), new.at(*places[name])) for name in point_names]
                if slews:
                    values.append((old.interpolate(*slews), new.interpolate(*slews)))
                out(f"  {master:<17} {pin:<4} {kind[:4]:<4} " + " ".join(
                    f"{fmt(before * scale)}/{fmt((after - before) * scale, 6)}" for before, after in values))
    first = cells[(corner, "old", by_group("scan flip-flops")[0])]
    sample = first.tables[timing_arc(first, "SCD", "CLK", "hold_rising", "rise_constraint")]
    out(f"  Table indices (ns): data slew {sample.index_1}, clock slew {sample.index_2}")

    # Report delays of buffers, delay cells, clock gates and flip-flops
    def delay_rows(title, masters, arcs):
        out("")
        out(title)
        out(f"  {'cell':<21} {'arc':<9} {'table':<9} " + " ".join(
            f"{corner[:4] + ' mid':>9} {'chg':>6} {'%':>5}" for corner in CORNERS) + "   max|chg| max|%|")
        for master in masters:
            for pin, related, timing_type in arcs(master):
                for kind in ("cell_rise", "cell_fall"):
                    key = timing_arc(cells[(CORNERS[0], "old", master)], pin, related, timing_type, kind)
                    if key is None:
                        fail(f"{master} has no {kind} from {related} to {pin}")
                    fields = []
                    worst = 0.0
                    worst_percent = 0.0
                    for corner in CORNERS:
                        old, new, scale = table_pair(corner, master, key)
                        row, column = old.points()["mid"]
                        before = old.at(row, column)
                        after = new.at(row, column)
                        fields.append(f"{fmt(before * scale, 9)} {fmt((after - before) * scale, 6)} "
                                      f"{fmt(100 * (after - before) / before, 5, 2)}")
                        change = changes[(corner, master, key)]
                        worst = max(worst, abs(change.absolute * scale))
                        worst_percent = max(worst_percent, abs(change.percent))
                    out(f"  {master:<21} {related + '>' + pin:<9} {kind:<9} " + " ".join(fields)
                        + f"   {fmt(worst, 8)} {fmt(worst_percent, 6, 2)}")

    def output_arcs(master):
        cell = cells[(CORNERS[0], "old", master)]
        found = []
        for key in cell.tables:
            if key[4] == "cell_rise" and key[2] in ("combinational", "rising_edge") and key[:3] not in found:
                if group_of(master) in ("scan flip-flops", "flip-flops and latches") and key[1] != "CLK":
                    continue
                found.append(key[:3])
        return found

    delay_rows("Buffers and delay cells: old delay and change at the table's mid point (input slew, load)",
               by_group("delay cells") + by_group("buffers"), output_arcs)
    delay_rows("Clock to output of flip-flops and clock gates, same points",
               by_group("scan flip-flops") + by_group("flip-flops and latches") + by_group("clock gates"),
               output_arcs)
    out("  The mid point is the fourth entry of both axes: input slew 0.3294 ns and the cell's own fourth load.")

    # Report input capacitance
    out("")
    out("Input pin capacitance: nominal, and the min and max of its range relative to nominal")
    out("  OpenSTA loads early paths with the low end of a range and late paths with the high end.")
    out(f"  {'cell':<21} {'pin':<6} " + " ".join(
        f"{corner[:4] + ' nom':>9} {'chg':>6} {'old range':>12} {'new range':>12}" for corner in CORNERS))
    capacitance_worst = {}
    for master in used:
        for corner in CORNERS:
            before = pins[(corner, "old", master)]
            after = pins[(corner, "new", master)]
            if set(before) != set(after) or any(set(before[pin]) != set(after[pin]) for pin in before):
                fail(f"{master} input pins differ at {corner}: {sorted(before)} against {sorted(after)}")
            for pin in before:
                for edge in before[pin]:
                    pairs = list(zip(before[pin][edge], after[pin][edge]))
                    pairs += [(after[pin][edge][0], value) for value in after[pin][edge][1:]]
                    spread = max(ratio(old, new) for old, new in pairs)
                    if spread > capacitance_worst.get(master, 0.0):
                        capacitance_worst[master] = spread
    for master in by_group("scan flip-flops")[:1] + by_group("clock gates") + by_group("buffers") + by_group("delay cells"):
        for pin in pins[(CORNERS[0], "old", master)]:
            fields = []
            for corner in CORNERS:
                scale = libraries[(corner, "old")].capacitance_scale
                before = pins[(corner, "old", master)][pin]["rise"]
                after = pins[(corner, "new", master)][pin]["rise"]
                fields.append(f"{fmt(before[0] * scale, 9, 2)} {fmt((after[0] - before[0]) * scale, 6, 2)} "
                              f"{range_text(before):>12} {range_text(after):>12}")
            out(f"  {master:<21} {pin:<6} " + " ".join(fields))
    out("  Rise capacitance shown. Every used cell's largest range or nominal change, over pins, edges and corners:")
    text = [f"{master[7:]} {capacitance_worst[master]:.0f}%" for master in used if master in capacitance_worst]
    for start in range(0, len(text), 8):
        out("    " + ", ".join(text[start:start + 8]))

    # Report leakage and area
    out("")
    out("Leakage (pW, old and change) and area (um2) where they differ")
    same_area = True
    for master in used:
        for corner in CORNERS:
            if cells[(corner, "old", master)].area != cells[(corner, "new", master)].area:
                same_area = False
                out(f"  {master:<21} area {corner}: {cells[(corner, 'old', master)].area} -> "
                    f"{cells[(corner, 'new', master)].area}")
        fields = []
        for corner in CORNERS:
            before = cells[(corner, "old", master)].leakage
            after = cells[(corner, "new", master)].leakage
            if before != after:
                fields.append(f"{corner[:4]} {before:.2f} {after - before:+.3f}")
        if fields:
            out(f"  {master:<21} leakage " + ", ".join(fields))
    if same_area:
        out(f"  Area is the same for all {len(used)} used cells in both revisions.")

    # Count other attribute changes
    out("")
    out("Other attributes that differ in the used cells (attribute: changes, cells)")
    attribute_changes = {}
    for corner in CORNERS:
        for master in used:
            before = flatten(libraries[(corner, "old")].cell_groups[master], "", {})
            after = flatten(libraries[(corner, "new")].cell_groups[master], "", {})
            for path in sorted(set(before) | set(after)):
                if before.get(path) == after.get(path):
                    continue
                name = path.rsplit("/", 1)[-1]
                if name.endswith("capacitance_range") or name in ("area", "cell_leakage_power"):
                    continue
                state = "added" if path not in before else "removed" if path not in after else "changed"
                entry = attribute_changes.setdefault((name, state), [0, set(), None])
                entry[0] += 1
                entry[1].add(master)
                if entry[2] is None:
                    entry[2] = (before.get(path), after.get(path))
    for (name, state), (number, masters, example) in sorted(attribute_changes.items()):
        sample_text = f"{example[0]!r} -> {example[1]!r}" if state == "changed" else repr(example[1] or example[0])
        out(f"  {name} {state}: {number}, {len(masters)} cells, e.g. {sample_text[:70]}")
    if arcs_differ:
        for corner, master, key, side in arcs_differ[:10]:
            out(f"  {corner} {master}: table {'/'.join(key)} only in {side}")
        out(f"  {len(arcs_differ)} tables in one revision only")
    if indices_differ:
        for corner, master, key in indices_differ[:10]:
            out(f"  {corner} {master}: table {'/'.join(key)} has other indices")
        out(f"  {len(indices_differ)} tables with changed indices")

    # Summarize by group
    out("")
    out("Summary by group: largest change of a timing table, a power table and an input capacitance, any corner")
    out(f"  {'group':<26} {'cells':>5} {'timing ps':>10} {'max %':>7}  {'where':<44} {'power %':>8} {'cap %':>6}")
    for name, _ in GROUPS:
        masters = by_group(name)
        if not masters:
            continue
        timing = (0.0, 0.0, "")
        timing_percent = 0.0
        power_percent = 0.0
        for (corner, master, key), change in changes.items():
            if master not in masters or change.indices_differ:
                continue
            if key[2] == "internal_power":
                power_percent = max(power_percent, change.percent, key=abs)
                continue
            scale = libraries[(corner, "old")].time_scale
            if abs(change.absolute * scale) > abs(timing[0]):
                timing = (change.absolute * scale, change.percent,
                          f"{master[7:]} {key[1]}>{key[0]} {key[4]} {corner[:4]}")
            timing_percent = max(timing_percent, change.percent, key=abs)
        capacitance = max(capacitance_worst.get(master, 0.0) for master in masters)
        out(f"  {name:<26} {len(masters):>5} {timing[0]:>+10.2f} {timing_percent:>+7.2f}  {timing[2]:<44} "
            f"{power_percent:>+8.2f} {capacitance:>6.0f}")

    # List cells over the limit
    out("")
    out(f"Cells with any table changed by more than {LIMIT_PERCENT:.0f}% (largest change)")
    over = {}
    for (corner, master, key), change in changes.items():
        if change.indices_differ or abs(change.percent) > LIMIT_PERCENT:
            percent = 100.0 if change.indices_differ else abs(change.percent)
            label = "power" if key[2] == "internal_power" else "timing"
            if percent > over.get(master, (0.0, ""))[0]:
                over[master] = (percent, label)
    if over:
        text = [f"{master} {percent:.1f}% {label}" for master, (percent, label) in sorted(over.items())]
        for start in range(0, len(text), 4):
            out("  " + ", ".join(text[start:start + 4]))
    else:
        out("  none")
    out(f"  Percent is against the old entry, or against {FLOOR_SHARE:.0%} of the table's largest entry where"
        " the old entry is smaller.")
    over_capacitance = sorted(master for master, percent in capacitance_worst.items() if percent > LIMIT_PERCENT)
    out(f"Cells with an input capacitance (nominal or range end) changed by more than {LIMIT_PERCENT:.0f}%: "
        f"{len(over_capacitance)} of {len(used)}")
    text = [master[7:] for master in over_capacitance]
    for start in range(0, len(text), 12):
        out("  " + ", ".join(text[start:start + 12]))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"lib-revisions: wrote {arguments.report} ({len(lines)} lines)")


if __name__ == "__main__":
    main()
