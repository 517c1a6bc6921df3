# Lane cells by function

import os
import re
import sys
from collections import Counter, defaultdict

import odb
from openroad import Design, Tech

RESULTS = "build/orfs/results/ihp-sg13g2/monreale_dmc/base"
FINAL_DB = os.environ.get("LANE_CELLS_DB", f"{RESULTS}/6_final.odb")
NETLIST = os.environ.get("LANE_CELLS_NETLIST", f"{RESULTS}/1_2_yosys.v")
REPORT = os.environ.get("LANE_CELLS_REPORT", "runs/lane_cells.txt")
LANE = os.environ.get("LANE_CELLS_LANE", "u_lane0")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# Function of the logic in front of each register, by register name
REGISTER_GROUPS = [
    ("R4 row x column profile multipliers", ["r4_scaled"]),
    ("R4 vertical grid blends", ["r4_vertical", "r4_vertical_next"]),
    ("R4 knot search", ["r4_lower", "r4_fraction", "r4_shift"]),
    ("R4 gain zeroing", ["r4_gain"]),
    ("R5 horizontal grid blends", ["r5_horizontal"]),
    ("R5 fraction shift", ["r5_fraction"]),
    ("R6 profile plus grid, rounding", ["r6_corr"]),
    ("R7 knot select and step", ["r7_base", "r7_step"]),
    ("R8 step x fraction multipliers", ["r8_product"]),
    ("R9 interpolation add, rounding", ["r9_corr"]),
    ("R10 correction x gain multipliers", ["r10_product"]),
    ("R11 add, rounding, saturation", ["r11_pixel"]),
    ("line knot positions and shifts", ["r3_knot", "r3_left", "r3_row", "r3_wy"]),
    ("beat count, line start, correct flag", ["col_addr", "col0_addr", "col1_addr", "r1_beat",
                                              "r1_start", "expect_first", "r2_correct",
                                              "r2_column", "r2_start", "r3_correct", "r3_column",
                                              "r4_column"]),
    ("stage valid and frame controls", ["valid", "out_valid", "valid_out", "user", "last",
                                        "user_out", "last_out", "out_user", "out_last"]),
    ("transport and captures", ["r1_pixel", "r2_pixel", "r3_pixel", "r4_pixel", "r5_pixel",
                                "r6_pixel", "r7_pixel", "r8_pixel", "r9_pixel", "r10_pixel",
                                "out_pixel", "r3_profile", "r3_gain", "r5_gain", "r6_gain",
                                "r7_gain", "r8_gain", "r9_gain", "r5_lower", "r6_lower",
                                "r6_fraction", "r7_fraction", "r5_scaled", "r8_base",
                                "held_go", "held_slot", "held_row", "held_wy", "held_gray0",
                                "held_shift"]),
]
OUTPUT_GROUP = "register file and column addresses"
ENABLE_GROUP = "clock gate enables"
LOGIC_GROUPS = [name for name, _ in REGISTER_GROUPS] + [OUTPUT_GROUP, ENABLE_GROUP]
GROUP_OF_REGISTER = {register: name for name, registers in REGISTER_GROUPS for register in registers}

STAGES = ["ungated", "R1", "line R2", "R2", "line R3"] + [f"R{n}" for n in range(3, 13)]
OTHER_ROWS = ["clock gates", "tie cells", "repair and hold buffers", "clock tree buffers",
              "synthesis buffers (removed at floorplan)"]


# Stop with a status that openroad -python passes on
def fail(message):
    print(f"lane-cells: FAIL: {message}")
    sys.stdout.flush()
    os._exit(1)


# Read the final database
def read_final(path):
    if not os.path.isfile(path):
        fail(f"missing database {path}")
    print(f"lane-cells: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


# Read the synthesized netlist against the kit's LEF
# The design is kept in a global, because the block vanishes with its Design object.
designs = []


def read_netlist(path):
    lefs = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lefs += [f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{macro}.lef" for macro in SRAM_MACROS]
    for file in lefs + [path]:
        if not os.path.isfile(file):
            fail(f"missing file {file}")
    print(f"lane-cells: reading {path}")
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    design.link("monreale_dmc")
    designs.append((tech, design))
    return design.getBlock()


# List the signal pins of a cell
def signal_pins(inst):
    inputs = []
    outputs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            outputs.append((pin, net))
        elif iterm.isInputSignal():
            inputs.append((pin, net))
    return inputs, outputs


# Sort every instance into a kind
def kind_of(master_name, source, input_count, output_count):
    if re.match(r"sg13g2_s?df", master_name):
        return "flop"
    if "slgcp" in master_name:
        return "gate"
    if master_name.startswith("sg13g2_tie"):
        return "tie"
    if master_name.startswith(("sg13g2_buf", "sg13g2_dlygate")):
        return "buffer"
    if master_name.startswith("sg13g2_inv") and source in ("TIMING", "DIST"):
        return "buffer"
    if input_count == 0 and output_count == 0:
        return "physical"
    return "logic"


# Index every cell's pins and every net's driver and loads
class Netlist:
    def __init__(self, block):
        units = block.getDbUnitsPerMicron()
        self.info = {}
        self.inputs = {}
        self.outputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_nets = set()
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isFiller():
                continue
            name = inst.getName()
            source = inst.getSourceType()
            inputs, outputs = signal_pins(inst)
            area = master.getWidth() * master.getHeight() / units / units
            kind = "macro" if master.isBlock() else kind_of(master.getName(), source, len(inputs), len(outputs))
            self.info[name] = (master.getName(), source, area, kind)
            self.inputs[name] = [(pin, net.getName()) for pin, net in inputs if net is not None]
            self.outputs[name] = [net.getName() for pin, net in outputs if net is not None]
            for pin, net in outputs:
                if net is not None:
                    self.driver[net.getName()] = name
            for pin, net in inputs:
                if net is not None:
                    self.loads[net.getName()].append((name, pin))
        for bterm in block.getBTerms():
            if bterm.getNet() is not None:
                self.port_nets.add(bterm.getNet().getName())

    # Tell whether a net reaches a port or a cell of another unit, through buffers
    # Scan data inputs do not count, since the chains run across the units.
    def leaves(self, net, lane_prefix):
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in self.port_nets:
                return True
            for load, pin in self.loads.get(net, []):
                if self.through(load):
                    if load not in seen:
                        seen.add(load)
                        frontier.extend(self.outputs[load])
                elif not load.startswith(lane_prefix) and pin != "SCD":
                    return True
        return False

    def through(self, name):
        return self.info[name][3] == "buffer" and len(self.inputs[name]) == 1

    # Follow a clock pin back through the tree to its gate or to the clock port
    def clock_source(self, name):
        nets = [net for pin, net in self.inputs[name] if pin == "CLK"]
        if not nets:
            return None
        net = nets[0]
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return "port" if net in self.port_nets else None
            if self.info[driver][3] == "gate":
                return driver
            if self.info[driver][0].startswith(("sg13g2_buf", "sg13g2_inv")) and len(self.inputs[driver]) == 1:
                net = self.inputs[driver][0][1]
                continue
            return None
        return None

    # Walk back from a pin's net to the registers, returning each logic cell with its depth
    def cone(self, net, lane_prefix, outside_buffers):
        found = {}
        frontier = [(net, 0)]
        while frontier:
            net, depth = frontier.pop()
            driver = self.driver.get(net)
            if driver is None:
                continue
            kind = self.info[driver][3]
            in_lane = driver.startswith(lane_prefix)
            if self.through(driver):
                if not in_lane:
                    outside_buffers.add(driver)
                frontier.append((self.inputs[driver][0][1], depth))
                continue
            if kind != "logic" or not in_lane:
                continue
            if driver in found and found[driver] <= depth + 1:
                continue
            found[driver] = depth + 1
            for pin, input_net in self.inputs[driver]:
                frontier.append((input_net, depth + 1))
        return found


def register_name(name, lane_prefix):
    local = name[len(lane_prefix):] if name.startswith(lane_prefix) else name
    local = re.sub(r"^(g_knot|g_subpixel)\\?\[\d+\\?\]\.", "", local)
    local = re.sub(r"^g_controls\.", "", local)
    return re.split(r"\\?\[|\$", local)[0]


def stage_of_gate(gate):
    match = re.search(r"g_stage_gate\\?\[(\d+)\\?\]", gate)
    if match:
        return f"R{match.group(1)}"
    match = re.search(r"u_line_gate(\d)", gate)
    if match:
        return f"line R{match.group(1)}"
    return None


# Break the lane down
def analyse(block, label):
    netlist = Netlist(block)
    lane_prefix = LANE + "/"
    lane = [name for name in netlist.info if name.startswith(lane_prefix)]
    if not lane:
        fail(f"{label}: no instance named {lane_prefix}*")
    print(f"lane-cells: {label}: {len(lane)} cells in {LANE}")

    rows = Counter()
    area = Counter()
    xors = Counter()
    flop_stage = {}
    flop_group = {}
    unnamed_flops = []

    # Sort the flip-flops by their clock gate and name
    for name in lane:
        master, source, cell_area, kind = netlist.info[name]
        if kind != "flop":
            continue
        gate = netlist.clock_source(name)
        if gate is None:
            fail(f"{label}: the clock of {name} leads to neither a gate nor the clock port")
        elif gate == "port":
            stage = "ungated"
        else:
            stage = stage_of_gate(gate)
            if stage is None:
                fail(f"{label}: {name} is clocked by an unknown gate {gate}")
        flop_stage[name] = stage
        register = register_name(name, lane_prefix)
        if register not in GROUP_OF_REGISTER:
            unnamed_flops.append(name)
            continue
        flop_group[name] = GROUP_OF_REGISTER[register]

    # Name an unnamed flip-flop after its output net
    # Synthesis names a register after the net that it drives, and a bit that
    # drives a port under another name keeps only a number. In the flat database
    # that net carries the top's name (col0_addr for col_addr of lane 0).
    for name in unnamed_flops:
        nets = {register_name(net, lane_prefix) for net in netlist.outputs[name]}
        groups = {GROUP_OF_REGISTER[net] for net in nets if net in GROUP_OF_REGISTER}
        if len(groups) != 1:
            fail(f"{label}: cannot name flip-flop {name} (output nets {sorted(netlist.outputs[name])})")
        flop_group[name] = groups.pop()
        print(f"lane-cells: {label}: {name} drives {sorted(netlist.outputs[name])[0]}, counted with {flop_group[name]}")

    # Walk every register's data cone, the gate enables and the lane outputs
    outside_buffers = set()
    reached = defaultdict(dict)
    for name, group in flop_group.items():
        for pin, net in netlist.inputs[name]:
            if pin == "D":
                for cell, depth in netlist.cone(net, lane_prefix, outside_buffers).items():
                    reached[cell][group] = min(depth, reached[cell].get(group, depth))
    for name in lane:
        if netlist.info[name][3] == "gate":
            for pin, net in netlist.inputs[name]:
                if pin == "GATE":
                    for cell, depth in netlist.cone(net, lane_prefix, outside_buffers).items():
                        reached[cell][ENABLE_GROUP] = min(depth, reached[cell].get(ENABLE_GROUP, depth))
    lane_outputs = set()
    for net, driver in netlist.driver.items():
        if driver.startswith(lane_prefix) and not netlist.through(driver) and netlist.leaves(net, lane_prefix):
            lane_outputs.add(net)
            for cell, depth in netlist.cone(net, lane_prefix, outside_buffers).items():
                reached[cell][OUTPUT_GROUP] = min(depth, reached[cell].get(OUTPUT_GROUP, depth))

    # Give a cell in several cones to the nearest register, then to the earlier group
    shared = Counter()
    logic_group = {}
    for cell, groups in reached.items():
        order = sorted(groups, key=lambda group: (groups[group], LOGIC_GROUPS.index(group)))
        logic_group[cell] = order[0]
        if len(groups) > 1:
            shared[(order[0], tuple(sorted(g for g in groups if g != order[0])))] += 1

    # Count every lane cell once
    unreached = []
    for name in lane:
        master, source, cell_area, kind = netlist.info[name]
        if kind == "flop":
            row = f"flip-flops {flop_stage[name]}"
        elif kind == "gate":
            row = "clock gates"
        elif kind == "tie":
            row = "tie cells"
        elif kind == "buffer":
            row = buffer_row(netlist, name)
        elif kind == "logic":
            if name not in logic_group:
                unreached.append(f"{name} ({master})")
                row = "logic in no register cone"
            else:
                row = logic_group[name]
        else:
            fail(f"{label}: {name} ({master}) has no function")
        rows[row] += 1
        area[row] += cell_area
        if kind == "logic" and re.match(r"sg13g2_x(n)?or", master):
            xors[row] += 1

    if sum(rows.values()) != len(lane):
        fail(f"{label}: {sum(rows.values())} cells counted of {len(lane)}")

    outside = Counter()
    outside_area = Counter()
    for name in outside_buffers:
        if netlist.info[name][1] not in ("TIMING", "DIST"):
            continue
        prefix = re.sub(r"[0-9_]+$", "", name) or name
        outside[prefix] += 1
        outside_area[prefix] += netlist.info[name][2]

    return {
        "label": label,
        "count": len(lane),
        "rows": rows,
        "area": area,
        "xors": xors,
        "shared": shared,
        "unreached": unreached,
        "outside": outside,
        "outside_area": outside_area,
        "lane_outputs": len(lane_outputs),
    }


# Tell repair buffers from the tree's by what they drive
def buffer_row(netlist, name):
    source = netlist.info[name][1]
    if source not in ("TIMING", "DIST"):
        return "synthesis buffers (removed at floorplan)"
    frontier = list(netlist.outputs[name])
    seen = set()
    while frontier:
        net = frontier.pop()
        for load, pin in netlist.loads.get(net, []):
            if pin == "CLK":
                return "clock tree buffers"
            if load not in seen and netlist.through(load):
                seen.add(load)
                frontier.extend(netlist.outputs[load])
    return "repair and hold buffers"


# Order the rows as in the report
def row_order():
    rows = list(LOGIC_GROUPS)
    rows += [f"flip-flops {stage}" for stage in STAGES]
    rows += OTHER_ROWS + ["logic in no register cone"]
    return rows


# Write the report
def write_report(final, synthesized):
    known = set(row_order())
    for result in (final, synthesized):
        for row in result["rows"]:
            if row not in known:
                fail(f"{result['label']}: row {row} has no place in the report")
    lines = [
        f"Lane cells by function ({LANE})",
        "",
        "Generated by make lane-cells (scripts/lane_cells.py).",
        f"Final:        {FINAL_DB}",
        f"Synthesized:  {NETLIST}",
        "",
        "A cell belongs to the lane when its name begins with " + LANE + "/, as in the unit counts.",
        "Flip-flops are sorted by the clock gate that drives them, through the tree.",
        "Logic is given to the registers whose data cone holds it, walking back from each D pin",
        "through logic and buffers to the previous registers, to the gate enables and to the lane's",
        f"outputs ({final['lane_outputs']} nets). A cell in several cones goes to the register nearest",
        "to it in logic levels, then to the group listed first. Areas are LEF width x height.",
        "",
        f"{'function':42s} {'final':>7s} {'um2':>10s} {'xor':>5s}   {'synth':>7s} {'um2':>10s}",
    ]
    totals = {}
    sections = [
        ("logic in front of the registers", LOGIC_GROUPS + ["logic in no register cone"]),
        ("flip-flops by clock gate", [f"flip-flops {stage}" for stage in STAGES]),
        ("other cells", OTHER_ROWS),
    ]
    for title, rows in sections:
        lines.append("")
        lines.append(title)
        section = {label: [0, 0.0, 0] for label in ("final", "synthesized")}
        for row in rows:
            if final["rows"][row] == 0 and synthesized["rows"][row] == 0:
                continue
            lines.append(f"  {row:40s} {final['rows'][row]:7d} {final['area'][row]:10.1f} {final['xors'][row]:5d}"
                         f"   {synthesized['rows'][row]:7d} {synthesized['area'][row]:10.1f}")
            for result in (final, synthesized):
                total = section[result["label"]]
                total[0] += result["rows"][row]
                total[1] += result["area"][row]
                total[2] += result["xors"][row]
        lines.append(f"  {'subtotal':40s} {section['final'][0]:7d} {section['final'][1]:10.1f} {section['final'][2]:5d}"
                     f"   {section['synthesized'][0]:7d} {section['synthesized'][1]:10.1f}")
        totals[title] = section
    final_count = sum(section["final"][0] for section in totals.values())
    final_area = sum(section["final"][1] for section in totals.values())
    synthesized_count = sum(section["synthesized"][0] for section in totals.values())
    synthesized_area = sum(section["synthesized"][1] for section in totals.values())
    if final_count != final["count"] or synthesized_count != synthesized["count"]:
        fail(f"the rows add up to {final_count} and {synthesized_count}, "
             f"not {final['count']} and {synthesized['count']}")
    lines.append("")
    lines.append(f"{'total':42s} {final_count:7d} {final_area:10.1f} {'':5s}   {synthesized_count:7d} {synthesized_area:10.1f}")
    lines.append("")
    lines.append("xor: XOR and XNOR cells in the row (final), about two for each adder bit.")

    # Name the logic that no cone reaches
    for result in (final, synthesized):
        if result["unreached"]:
            lines.append("")
            lines.append(f"Logic in no register cone ({result['label']}), first ten")
            for cell in sorted(result["unreached"])[:10]:
                lines.append(f"  {cell}")

    # List the cells that several cones share
    lines.append("")
    lines.append("Logic cells in several cones (final)")
    if not final["shared"]:
        lines.append("  none")
    for (group, others), count in sorted(final["shared"].items()):
        lines.append(f"  {count:4d}  counted in {group}, also in {', '.join(others)}")

    # List the added buffers on the lane's paths that carry names outside the lane
    lines.append("")
    lines.append("Buffers on the lane's register cones whose names lie outside the lane (final, not in the total)")
    if not final["outside"]:
        lines.append("  none")
    for prefix, count in sorted(final["outside"].items()):
        lines.append(f"  {prefix + '*':14s} {count:5d} {final['outside_area'][prefix]:10.1f} um2")
    lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(REPORT)), exist_ok=True)
    with open(REPORT, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines))
    print(f"lane-cells: wrote {REPORT}")


final = analyse(read_final(FINAL_DB), "final")
synthesized = analyse(read_netlist(NETLIST), "synthesized")
write_report(final, synthesized)
