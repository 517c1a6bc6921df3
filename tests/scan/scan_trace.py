#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["s_axil_aclk"]
CLOCK_GATE_PINS = {"GCLK": "CLK"}

identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
net_pattern = re.compile(r"(" + identifier + r")" + r"(\s*\[\d+\])?")


def net_name(text):
    text = text.strip()
    match = net_pattern.fullmatch(text)
    if not match:
        return text
    name = match.group(1).lstrip("\\")
    if match.group(2):
        name += match.group(2).replace(" ", "")
    return name


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            for kind, pin in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", body, re.M):
                pins[pin] = kind
            inputs = [pin for pin, kind in pins.items() if kind == "input"]
            outputs = [pin for pin, kind in pins.items() if kind == "output"]
            function = None
            if len(inputs) == 1 and len(outputs) == 1:
                if re.search(r"assign\s+%s\s*=\s*%s\s*;" % (outputs[0], inputs[0]), body):
                    function = "buffer"
                elif re.search(r"~\s*%s\b" % inputs[0], body):
                    function = "inverter"
            cells[name] = {"pins": pins, "function": function, "inputs": inputs}
    return cells


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        sys.exit("scan-trace: FAIL: expected one flat module in %s, found %d" % (path, len(modules)))
    top, _, body = modules[0]

    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", body, re.M):
        bits = 1
        if width:
            high, low = [int(value) for value in re.findall(r"\d+", width)]
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[net_name(name)] = (kind, bits)

    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        assigns[net_name(left)] = net_name(right)

    instances = {}
    statement = re.compile(r"^\s*(" + identifier + r")\s+(" + identifier + r")\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    return top, ports, assigns, instances


class Netlist:
    def __init__(self, netlist_path, cell_paths):
        self.cells = read_cells(cell_paths)
        self.top, self.ports, self.assigns, self.instances = read_netlist(netlist_path)
        self.drivers = {}
        self.unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                self.unknown.add(master)
                continue
            for pin, net in pins.items():
                if cell["pins"].get(pin) == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
        for port, (kind, bits) in self.ports.items():
            if kind == "input":
                names = [port] if bits == 1 else ["%s[%d]" % (port, bit) for bit in range(bits)]
                for net in names:
                    self.drivers.setdefault(net, []).append(("port", net))

        # Collect the nets that drive a load
        # A macro has no cell model, so each of its pins counts as a load.
        self.loaded = set(self.assigns.values())
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            for pin, net in pins.items():
                if cell is None or cell["pins"].get(pin) != "output":
                    self.loaded.add(net)
        for port, (kind, bits) in self.ports.items():
            if kind == "output":
                names = [port] if bits == 1 else ["%s[%d]" % (port, bit) for bit in range(bits)]
                self.loaded.update(names)

    def is_scan_flop(self, master):
        pins = self.cells.get(master, {}).get("pins", {})
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def drives_load(self, name):
        master, pins = self.instances[name]
        cell_pins = self.cells.get(master, {}).get("pins", {})
        return any(cell_pins.get(pin) == "output" and net in self.loaded for pin, net in pins.items())

    def driver(self, net):
        seen = set()
        while net in self.assigns and net not in self.drivers:
            if net in seen:
                return None, net
            seen.add(net)
            net = self.assigns[net]
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return (None if not found else "several"), net
        return found[0], net

    # Step back through buffers, inverters and clock gates to a port or another cell
    def source(self, net, through_gates=False):
        inversions = 0
        for _ in range(10000):
            found, net = self.driver(net)
            if found is None:
                return ("undriven", net, None), inversions
            if found == "several":
                return ("several drivers", net, None), inversions
            instance, pin = found
            if instance == "port":
                return ("port", pin, None), inversions
            master, pins = self.instances[instance]
            cell = self.cells[master]
            if cell["function"] in ("buffer", "inverter"):
                inversions += cell["function"] == "inverter"
                net = pins.get(cell["inputs"][0])
            elif through_gates and pin in CLOCK_GATE_PINS and CLOCK_GATE_PINS[pin] in pins:
                net = pins[CLOCK_GATE_PINS[pin]]
            else:
                return ("cell", instance, pin), inversions
            if net is None:
                return ("undriven", instance, None), inversions
        return ("loop", net, None), inversions

    def trace_chain(self, chain):
        flops = []
        inversions = 0
        net = "scan_out[%d]" % chain
        members = set()
        while True:
            (kind, name, pin), steps = self.source(net)
            inversions += steps
            if kind == "port":
                if name != "scan_in[%d]" % chain:
                    return flops, inversions, "starts at port %s, not at scan_in[%d]" % (name, chain)
                return flops, inversions, None
            if kind != "cell":
                return flops, inversions, "is cut %d flip-flops before scan_out[%d], where net %s is %s" % (
                    len(flops), chain, name, kind)
            master = self.instances[name][0]
            if not self.is_scan_flop(master) or pin not in ("Q", "Q_N"):
                return flops, inversions, "is cut %d flip-flops before scan_out[%d], where %s (%s pin %s) drives it" % (
                    len(flops), chain, name, master, pin)
            if name in members:
                return flops, inversions, "loops back to %s" % name
            members.add(name)
            flops.append(name)
            inversions += pin == "Q_N"
            net = self.instances[name][1].get("SCD")
            if net is None:
                return flops, inversions, "scan input of %s is open" % name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.cells)
    problems = []
    print("scan-trace: %s has %d cells" % (netlist.top, len(netlist.instances)))
    for master in sorted(netlist.unknown):
        print("scan-trace: %s has no model and is taken as a macro" % master)

    # Count the chain ports
    for port in ("scan_in", "scan_out"):
        kind, bits = netlist.ports.get(port, (None, 0))
        if bits != CHAINS:
            print("scan-trace: FAIL: %s has %d bits, the block has %d chains" % (port, bits, CHAINS))
            return 1

    # Trace every chain from its output back to its input
    chains = []
    for chain in range(CHAINS):
        flops, inversions, error = netlist.trace_chain(chain)
        flops.reverse()
        chains.append((flops, inversions % 2, error))
        if error:
            problems.append("chain %d %s" % (chain, error))

    # Check the scan pins of the spare flip-flops
    # An unused spare has them tied low. A spare that drives a load is in use and must be
    # on a chain like any other register.
    spare_flops = {name for name, (master, _) in netlist.instances.items()
                   if netlist.is_scan_flop(master) and name.startswith("spare_")}
    used_spares = {name for name in spare_flops if netlist.drives_load(name)}
    spares = spare_flops - used_spares
    for name in sorted(spares):
        for pin in ("SCE", "SCD"):
            (kind, root, _), _ = netlist.source(netlist.instances[name][1].get(pin, ""))
            if kind != "cell" or not netlist.instances[root][0].startswith("sg13g2_tielo"):
                problems.append("spare flip-flop %s has %s on %s, not on a tie-low cell" % (name, pin, root))
    for name in sorted(used_spares):
        for pin in ("SCE", "SCD"):
            (kind, root, _), _ = netlist.source(netlist.instances[name][1].get(pin, ""))
            if kind == "cell" and netlist.instances[root][0].startswith("sg13g2_tie"):
                problems.append("spare flip-flop %s is in use but has %s on the tie cell %s, off the chains" % (
                    name, pin, root))

    # Check that every other scan flip-flop sits on exactly one chain
    scan_flops = {name for name, (master, _) in netlist.instances.items()
                  if netlist.is_scan_flop(master)} - spares
    placed = {}
    for chain, (flops, _, _) in enumerate(chains):
        for name in flops:
            placed.setdefault(name, []).append(chain)
    for name, found in placed.items():
        if len(found) > 1:
            problems.append("chain %d flip-flop %s is also on chain %d" % (found[1], name, found[0]))
    unchained = sorted(scan_flops - set(placed))
    if unchained:
        problems.append("%d scan flip-flops are on no chain, first %s" % (len(unchained), unchained[0]))
    plain = sorted(name for name, (master, _) in netlist.instances.items()
                   if master in netlist.cells and not netlist.is_scan_flop(master)
                   and "CLK" in netlist.cells[master]["pins"] and "GCLK" not in netlist.cells[master]["pins"])
    if plain:
        problems.append("%d flip-flops have no scan input, first %s" % (len(plain), plain[0]))
    for name in sorted(used_spares):
        if name in placed:
            print("scan-trace: spare flip-flop %s in use on chain %d" % (name, placed[name][0]))

    # Check each chain's clock and every scan enable
    for chain, (flops, _, _) in enumerate(chains):
        wrong = []
        for name in flops:
            (kind, root, _), _ = netlist.source(netlist.instances[name][1].get("CLK", ""), through_gates=True)
            if kind != "port" or root != CHAIN_CLOCKS[chain]:
                wrong.append("%s on %s" % (name, root))
        if wrong:
            problems.append("chain %d has flip-flops off %s (%d, first %s)" % (
                chain, CHAIN_CLOCKS[chain], len(wrong), wrong[0]))
    enables = [name for name, (master, pins) in netlist.instances.items()
               if "SCE" in pins and (netlist.is_scan_flop(master) or "GCLK" in pins) and name not in spares]
    wrong = []
    for name in enables:
        (kind, root, _), inversions = netlist.source(netlist.instances[name][1]["SCE"])
        if kind != "port" or root != "scan_en" or inversions % 2:
            wrong.append(name)
    if wrong:
        problems.append("%d scan enables do not follow scan_en, first %s" % (len(wrong), wrong[0]))

    # Write the chain table and the testbench arguments
    with open(arguments.report, "w") as report, open(arguments.plusargs, "w") as plusargs:
        for chain, (flops, inverted, error) in enumerate(chains):
            state = "broken" if error else "complete"
            line = "chain %d on %s: %d flip-flops, %s%s" % (
                chain, CHAIN_CLOCKS[chain], len(flops), state, ", inverted" if inverted else "")
            print("scan-trace: " + line)
            report.write(line + "\n")
            plusargs.write("+length%d=%d +invert%d=%d\n" % (chain, len(flops), chain, inverted))
        line = "%d scan flip-flops, %d of them spares in use, %d on chains, %d spare flip-flops outside them" % (
            len(scan_flops), len(used_spares), sum(len(flops) for flops, _, _ in chains), len(spares))
        print("scan-trace: " + line)
        report.write(line + "\n")
        for problem in problems:
            report.write("FAIL " + problem + "\n")

    for problem in problems:
        print("scan-trace: FAIL: " + problem)
    if problems:
        return 1
    print("scan-trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
