#!/usr/bin/env python3
# Scan capture stimulus and comparison

import argparse
import json
import random
import re
import sys

CHAINS = 8
REFERENCE_FLOP = "sg13g2_dfrbpq_1"
REFERENCE_MODEL = "capture_reference_flop"
SEQUENTIAL = re.compile(r"^sg13g2_(s?e?df|dl[hl]|sdl)")

# Data inputs of the capture cycle, most significant first, as both testbenches unpack them
CAPTURE_INPUTS = [
    ("rst_n", 1), ("s_axil_aresetn", 1), ("scan_in", 8),
    ("s_axis_tdata", 64), ("s_axis_tvalid", 1), ("s_axis_tuser", 1), ("s_axis_tlast", 1),
    ("s_axil_awaddr", 16), ("s_axil_awvalid", 1), ("s_axil_wdata", 32), ("s_axil_wstrb", 4),
    ("s_axil_wvalid", 1), ("s_axil_bready", 1), ("s_axil_araddr", 16), ("s_axil_arvalid", 1),
    ("s_axil_rready", 1),
]
CAPTURE_OUTPUTS = [
    ("m_axis_tdata", 64), ("m_axis_tvalid", 1), ("m_axis_tuser", 1), ("m_axis_tlast", 1),
    ("s_axil_awready", 1), ("s_axil_wready", 1), ("s_axil_bresp", 2), ("s_axil_bvalid", 1),
    ("s_axil_arready", 1), ("s_axil_rdata", 32), ("s_axil_rresp", 2), ("s_axil_rvalid", 1),
]
REPORTED_MISMATCHES = 12


class Failure(Exception):
    pass


def read_chains(path):
    chains = {}
    current = None
    header = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] clock (\S+) length (\d+) "
                        r"repeaters (\d+) inversions (\d+)$")
    member = re.compile(r"^\s+(\d+) (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = header.match(line)
            if match:
                chain, port_in, port_out = (int(value) for value in match.group(1, 2, 3))
                if chain in chains or port_in != chain or port_out != chain:
                    raise Failure("%s line %d: chain %d is repeated or not on its own ports" % (path, number, chain))
                if int(match.group(7)) != 0:
                    raise Failure("%s line %d: chain %d inverts, which this test does not handle" % (path, number, chain))
                current = {"clock": match.group(4), "length": int(match.group(5)), "members": []}
                chains[chain] = current
                continue
            match = member.match(line)
            if match and current is not None:
                if int(match.group(1)) != len(current["members"]):
                    raise Failure("%s line %d: position %s out of order" % (path, number, match.group(1)))
                current["members"].append(match.group(2))
                continue
            raise Failure("%s line %d is not understood: %s" % (path, number, line.strip()))
    if sorted(chains) != list(range(CHAINS)):
        raise Failure("%s holds chains %s, not 0 to %d" % (path, sorted(chains), CHAINS - 1))
    for chain, table in chains.items():
        if len(table["members"]) != table["length"] or table["length"] == 0:
            raise Failure("%s: chain %d lists %d flip-flops against length %d" % (
                path, chain, len(table["members"]), table["length"]))
    return [chains[chain] for chain in range(CHAINS)]


# Yosys writes one statement per instance: master, name, then the connections
instance_pattern = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);", re.M | re.S)
connection_pattern = re.compile(r"\.(\w+)\((.*?)\)(?:,\s*$|\s*$)", re.M | re.S)
bit_pattern = re.compile(r"^(\S+?)\[(\d+)\]$")


def plain_name(name):
    return name.strip()[1:].strip() if name.strip().startswith("\\") else name.strip()


def expand_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.split(r",\s*", expression.strip("{} ")):
            bits.extend(expand_bits(part, widths))
        return bits
    match = re.fullmatch(r"(\S+?)\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return ["%s[%d]" % (match.group(1), bit) for bit in range(high, low - 1, -1)]
    name = plain_name(expression)
    if name in widths and widths[name][0] != widths[name][1]:
        high, low = widths[name]
        return ["%s[%d]" % (name, bit) for bit in range(high, low - 1, -1)]
    return [name]


class Reference:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.modules = {}
        for match in re.finditer(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", self.text, re.S | re.M):
            widths = {}
            body = match.group(3)
            for _, high, low, name in re.findall(
                    r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
                widths[plain_name(name)] = (int(high or 0), int(low or 0))
            ports = {plain_name(name) for name in match.group(2).split(",")}
            self.modules[plain_name(match.group(1))] = {
                "range": (match.start(3), match.end(3)), "widths": widths, "ports": ports, "instances": []}
        if not self.modules:
            raise Failure("%s holds no module" % path)
        tops = set(self.modules)
        for module, table in self.modules.items():
            for match in instance_pattern.finditer(self.text, *table["range"]):
                master, name = plain_name(match.group(1)), plain_name(match.group(2))
                if master in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                    continue
                connections = {pin: net for pin, net in connection_pattern.findall(match.group(3))}
                table["instances"].append((master, name, match.start(1), match.end(1), connections))
                tops.discard(master)
        if len(tops) != 1:
            raise Failure("%s has %d top modules (%s)" % (path, len(tops), " ".join(sorted(tops))))
        self.top = tops.pop()

        # Give every module its flat prefix
        self.prefix = {self.top: ""}
        self.parent = {}
        stack = [self.top]
        while stack:
            module = stack.pop()
            for master, name, _, _, connections in self.modules[module]["instances"]:
                if master in self.modules:
                    if master in self.prefix:
                        raise Failure("%s instantiates %s twice" % (path, master))
                    self.prefix[master] = self.prefix[module] + name + "/"
                    self.parent[master] = (module, connections)
                    stack.append(master)
        for module in self.modules:
            if module not in self.prefix:
                raise Failure("%s: module %s is not instantiated" % (path, module))

    # Follow a module's port up to the net that it reaches at the top
    def flat_net(self, module, net):
        while module in self.parent:
            match = bit_pattern.match(net)
            base, bit = (match.group(1), int(match.group(2))) if match else (net, None)
            if base not in self.modules[module]["ports"]:
                break
            high, low = self.modules[module]["widths"].get(base, (0, 0))
            parent, connections = self.parent[module]
            if base not in connections:
                return None
            bits = expand_bits(connections[base], self.modules[parent]["widths"])
            offset = 0 if bit is None else high - bit
            if len(bits) != high - low + 1 or not 0 <= offset < len(bits):
                return None
            module, net = parent, bits[offset]
        return self.prefix[module] + net

    # Number the flip-flops in the order of the text and rewrite them as the state model
    def flops(self):
        names = []
        nets = []
        edits = []
        for module, table in self.modules.items():
            for master, name, start, end, connections in table["instances"]:
                if master == REFERENCE_FLOP:
                    edits.append((start, end, "%s #(.INDEX(%d))" % (REFERENCE_MODEL, len(names))))
                    names.append(self.prefix[module] + name)
                    nets.append(self.flat_net(module, plain_name(connections.get("Q", ""))))
                elif SEQUENTIAL.match(master):
                    raise Failure("%s: %s is a %s, which the reference model does not handle" % (
                        self.path, name, master))
        edits.sort()
        pieces = []
        last = 0
        for start, end, replacement in edits:
            pieces.append(self.text[last:start])
            pieces.append(replacement)
            last = end
        pieces.append(self.text[last:])
        return names, nets, "".join(pieces)


# Read the output net of each named flip-flop in the flat netlist
def netlist_outputs(path, wanted):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in wanted:
        match = re.search(r"^ \S+ (?:\\)?%s\s*\(\.Q\(([^)]*)\)" % re.escape(name), text, re.M)
        if match:
            found[name] = plain_name(match.group(1))
    return found


def read_eco_flops(paths, reference_names):
    renames = {}
    spare = re.compile(r'^spare (\S+) "([^"]+)"')
    cleared = re.compile(r'^pin_clear \{([^}]+)\} (\S+) ')
    for path in paths:
        with open(path) as handle:
            for line in handle:
                # Take the name that revision 3's synthesis gives a register cleared from a pin
                match = cleared.match(line)
                if match:
                    found = [name for name in reference_names if name.startswith(match.group(2) + "$")]
                    if len(found) != 1:
                        raise Failure("%s: %s is %s, which matches %d reference flip-flops" % (
                            path, match.group(1), match.group(2), len(found)))
                    renames[match.group(1)] = found[0]
                    continue
                match = spare.match(line)
                if not match or "dfrbp" not in match.group(1):
                    continue
                register = match.group(2)
                found = [name for name in reference_names if name.startswith(register + "$")]
                if len(found) != 1:
                    raise Failure("%s: spare %s holds %s, which matches %d reference flip-flops" % (
                        path, match.group(1), register, len(found)))
                renames[match.group(1)] = found[0]
    return renames


def prepare(arguments):
    if arguments.patterns < 4:
        raise Failure("%d patterns asked, at least 4 needed" % arguments.patterns)
    chains = read_chains(arguments.chains)
    longest = max(chain["length"] for chain in chains)
    print("scan-capture: %s: %s flip-flops on %d chains, longest %d" % (
        arguments.chains, sum(chain["length"] for chain in chains), CHAINS, longest))

    # Number the reference flip-flops and rewrite their instances
    reference = Reference(arguments.reference)
    flops, nets, rewritten = reference.flops()
    if reference.top != "monreale_dmc" or not flops:
        raise Failure("%s: top %s with %d flip-flops" % (arguments.reference, reference.top, len(flops)))
    with open(arguments.reference_out, "w") as handle:
        handle.write(rewritten)
    print("scan-capture: %s: %d flip-flops, rewritten to %s" % (arguments.reference, len(flops), arguments.reference_out))

    # Map every chain position to a reference flip-flop by name
    index = {name: number for number, name in enumerate(flops)}
    if len(index) != len(flops):
        raise Failure("%s repeats a flip-flop name" % arguments.reference)
    renames = read_eco_flops(arguments.eco, flops)
    for spare, name in renames.items():
        print("scan-capture: %s is %s in the reference" % (spare, name))
    mapping = [[index.get(renames.get(name, name), -1) for name in table["members"]] for table in chains]

    # Match the flip-flops that synthesis numbered by the net on their output
    # Such names (u_sequencer/_2262_) change with every synthesis, so the layout of an
    # ECO can carry other numbers than its reference. Both sides are followed to the net
    # that they drive at the top or inside their unit.
    taken = {number for row in mapping for number in row}
    generated = re.compile(r"(^|/)_\d+_$")
    loose = [(chain, position) for chain, row in enumerate(mapping) for position, number in enumerate(row)
             if number < 0 and generated.search(chains[chain]["members"][position])]
    if loose:
        outputs = netlist_outputs(arguments.netlist, [chains[chain]["members"][position] for chain, position in loose])
        candidates = {}
        for number, name in enumerate(flops):
            if number not in taken and generated.search(name) and nets[number]:
                candidates.setdefault(nets[number], []).append(number)
        for chain, position in loose:
            name = chains[chain]["members"][position]
            found = candidates.get(outputs.get(name), [])
            if len(found) == 1:
                mapping[chain][position] = found[0]
                print("scan-capture: %s matched to %s by its output net %s" % (name, flops[found[0]], outputs[name]))

    # Check that the map is one to one
    owner = {}
    problems = []
    for chain, row in enumerate(mapping):
        for position, number in enumerate(row):
            name = chains[chain]["members"][position]
            if number < 0:
                problems.append("chain %d position %d %s has no reference flip-flop" % (chain, position, name))
            elif number in owner:
                problems.append("chain %d position %d %s maps to %s, already at chain %d position %d" % (
                    chain, position, name, flops[number], *owner[number]))
            else:
                owner[number] = (chain, position)
    unused = [name for number, name in enumerate(flops) if number not in owner]
    if unused:
        problems.append("%d reference flip-flops are on no chain, first %s" % (len(unused), unused[0]))
    for problem in problems[:REPORTED_MISMATCHES]:
        print("scan-capture: FAIL: " + problem)
    if problems:
        raise Failure("the chains do not map one to one onto the reference (%d problems)" % len(problems))
    print("scan-capture: %d chain flip-flops map one to one onto %d reference flip-flops" % (len(owner), len(flops)))

    # Draw the patterns
    # Chain 7 and the shorter chains take padding first, so that every chain is full after the
    # longest chain's count of edges. The last load shifts in zeros and only unloads.
    generator = random.Random(arguments.seed)
    resets = []
    for pattern in range(arguments.patterns):
        core = 0 if pattern == 1 else 1
        register = 0 if pattern == 2 else 1
        resets.append((core, register))
    with open(arguments.load_out, "w") as handle:
        for pattern in range(arguments.patterns + 1):
            for cycle in range(longest):
                vector = 0 if pattern == arguments.patterns else generator.getrandbits(CHAINS)
                handle.write("%02x\n" % vector)
    width = sum(bits for _, bits in CAPTURE_INPUTS)
    with open(arguments.capture_out, "w") as handle:
        for pattern in range(arguments.patterns):
            vector = 0
            for name, bits in CAPTURE_INPUTS:
                if name == "rst_n":
                    value = resets[pattern][0]
                elif name == "s_axil_aresetn":
                    value = resets[pattern][1]
                else:
                    value = generator.getrandbits(bits)
                vector = (vector << bits) | value
            handle.write("%0*x\n" % ((width + 3) // 4, vector))
    with open(arguments.map_out, "w") as handle:
        for chain, row in enumerate(mapping):
            handle.write("%d %d\n" % (chain, len(row)))
            handle.write(" ".join(str(number) for number in row) + "\n")
    with open(arguments.plusargs_out, "w") as handle:
        handle.write("+patterns=%d +cycles=%d +flops=%d\n" % (arguments.patterns, longest, len(flops)))
    with open(arguments.setup_out, "w") as handle:
        json.dump({"patterns": arguments.patterns, "cycles": longest, "flops": flops, "mapping": mapping,
                   "lengths": [chain["length"] for chain in chains],
                   "clocks": [chain["clock"] for chain in chains],
                   "names": [chain["members"] for chain in chains]}, handle)
    for pattern, (core, register) in enumerate(resets):
        print("scan-capture: pattern %d: rst_n %d, s_axil_aresetn %d in the capture cycle" % (pattern, core, register))
    return 0


def read_lines(path, pattern, count, what):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if not re.fullmatch(pattern, line):
                raise Failure("%s: unexpected line %s" % (path, line[:60]))
            values.append(line)
    if len(values) != count:
        raise Failure("%s holds %d %s, %d expected" % (path, len(values), what, count))
    return values


def split_outputs(value):
    fields = {}
    number = int(value, 16)
    for name, bits in reversed(CAPTURE_OUTPUTS):
        fields[name] = number & ((1 << bits) - 1)
        number >>= bits
    return fields


def compare(arguments):
    with open(arguments.setup) as handle:
        setup = json.load(handle)
    patterns, cycles, flops = setup["patterns"], setup["cycles"], setup["flops"]
    lengths, mapping, names = setup["lengths"], setup["mapping"], setup["names"]
    load = read_lines(arguments.load, r"[0-9a-f]{2}", (patterns + 1) * cycles, "scan_in vectors")
    unload = read_lines(arguments.unload, r"[0-9a-f]{2}", (patterns + 1) * cycles, "scan_out strobes")
    expected = read_lines(arguments.expected, r"[01]+", patterns, "reference states")
    without_history = read_lines(arguments.without_history, r"[01]+", patterns, "reference states")
    output_digits = (sum(bits for _, bits in CAPTURE_OUTPUTS) + 3) // 4
    observed_outputs = read_lines(arguments.outputs, r"[0-9a-f]{%d}" % output_digits, patterns, "output strobes")
    expected_outputs = read_lines(arguments.expected_outputs, r"[0-9a-f]{%d}" % output_digits, patterns,
                                  "output strobes")
    for pattern, state in enumerate(expected + without_history):
        if len(state) != len(flops):
            raise Failure("%s: pattern %d has %d bits for %d flip-flops" % (
                arguments.expected, pattern, len(state), len(flops)))

    # Compare every position of every chain in each pattern
    # Pattern p leaves during the load of pattern p + 1, last position first.
    rows = []
    details = []
    failed_chains = set()
    total_compared = total_mismatches = 0
    for pattern in range(patterns):
        for chain in range(CHAINS):
            compared = mismatches = 0
            for position in range(lengths[chain]):
                cycle = lengths[chain] - 1 - position
                bit = (int(unload[(pattern + 1) * cycles + cycle], 16) >> chain) & 1
                want = int(expected[pattern][mapping[chain][position]])
                compared += 1
                if bit != want:
                    mismatches += 1
                    details.append("pattern %d chain %d position %d %s: unloaded %d, expected %d" % (
                        pattern, chain, position, names[chain][position], bit, want))
            verdict = "PASS" if mismatches == 0 else "FAIL"
            if mismatches:
                failed_chains.add(chain)
            rows.append((pattern, chain, compared, mismatches, verdict))
            total_compared += compared
            total_mismatches += mismatches

    # Count the flip-flops that the capture edge changed in the reference
    # A pattern in which none changes shows a capture edge that did not arrive.
    changed = []
    for pattern in range(patterns):
        count = 0
        for chain in range(CHAINS):
            for position in range(lengths[chain]):
                loaded = (int(load[pattern * cycles + cycles - 1 - position], 16) >> chain) & 1
                count += loaded != int(expected[pattern][mapping[chain][position]])
        changed.append(count)
    history = [sum(left != right for left, right in zip(expected[pattern], without_history[pattern]))
               for pattern in range(patterns)]

    # Compare the outputs strobed in each capture cycle
    output_rows = []
    output_mismatches = 0
    for pattern in range(patterns):
        observed = split_outputs(observed_outputs[pattern])
        wanted = split_outputs(expected_outputs[pattern])
        differing = [name for name, _ in CAPTURE_OUTPUTS if observed[name] != wanted[name]]
        bits = sum(bin(observed[name] ^ wanted[name]).count("1") for name, _ in CAPTURE_OUTPUTS)
        output_mismatches += bits
        output_rows.append((pattern, bits, differing))
        for name in differing:
            details.append("pattern %d output %s: strobed %x, expected %x" % (pattern, name, observed[name], wanted[name]))

    lines = []
    lines.append("pattern  chain  clock        compared  mismatches  verdict")
    for pattern, chain, compared, mismatches, verdict in rows:
        lines.append("%-7d  %-5d  %-11s  %8d  %10d  %s" % (
            pattern, chain, setup["clocks"][chain], compared, mismatches, verdict))
    lines.append("")
    output_bits = sum(bits for _, bits in CAPTURE_OUTPUTS)
    lines.append("pattern  changed by capture  set by SRAM history  outputs compared  mismatches  verdict")
    for pattern, bits, differing in output_rows:
        lines.append("%-7d  %18d  %19d  %16d  %10d  %s" % (
            pattern, changed[pattern], history[pattern], output_bits, bits, "PASS" if bits == 0 else "FAIL"))
    summary = ("%d patterns, %d flip-flops compared (%d per pattern), %d mismatches, 0 masked, %d values set by "
               "the SRAM history; %d output bits compared, %d mismatches" % (
                   patterns, total_compared, total_compared // patterns, total_mismatches, sum(history),
                   output_bits * patterns, output_mismatches))
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n\n" + summary + "\n")
        if details:
            handle.write("\nFirst mismatches\n")
            handle.write("\n".join(details[:200]) + "\n")
            if len(details) > 200:
                handle.write("(%d more)\n" % (len(details) - 200))

    for pattern, chain, compared, mismatches, verdict in rows:
        print("scan-capture: pattern %d chain %d on %s: %d flip-flops compared, %d mismatches, %s" % (
            pattern, chain, setup["clocks"][chain], compared, mismatches, verdict))
    for pattern, bits, differing in output_rows:
        print("scan-capture: pattern %d: capture changes %d flip-flops in the reference, %d of them set by the SRAM "
              "history; outputs: %d bits compared, %d mismatches, %s" % (
                  pattern, changed[pattern], history[pattern], output_bits, bits, "PASS" if bits == 0 else "FAIL"))
    for line in details[:REPORTED_MISMATCHES]:
        print("scan-capture: mismatch " + line)
    print("scan-capture: " + summary)
    if min(changed) == 0:
        raise Failure("the capture changed no flip-flop in pattern %d" % changed.index(0))
    if sum(history) == 0:
        raise Failure("no captured value depends on the SRAMs' load history, so their read data go unchecked")
    if total_compared != patterns * sum(lengths):
        raise Failure("%d flip-flops compared, %d expected" % (total_compared, patterns * sum(lengths)))
    if total_mismatches or output_mismatches:
        if failed_chains:
            print("scan-capture: FAIL in chains %s" % " ".join(str(chain) for chain in sorted(failed_chains)))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--chains", required=True)
    setup.add_argument("--reference", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--eco", action="append", default=[])
    setup.add_argument("--patterns", type=int, default=16)
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--reference-out", required=True)
    setup.add_argument("--load-out", required=True)
    setup.add_argument("--capture-out", required=True)
    setup.add_argument("--map-out", required=True)
    setup.add_argument("--plusargs-out", required=True)
    setup.add_argument("--setup-out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--setup", required=True)
    check.add_argument("--load", required=True)
    check.add_argument("--unload", required=True)
    check.add_argument("--outputs", required=True)
    check.add_argument("--expected", required=True)
    check.add_argument("--expected-outputs", required=True)
    check.add_argument("--without-history", required=True)
    check.add_argument("--table", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            return prepare(arguments)
        return compare(arguments)
    except (Failure, OSError, ValueError, KeyError) as error:
        print("scan-capture: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
