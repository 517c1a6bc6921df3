#!/usr/bin/env python3
"""Reset clears of the valid flip-flops in a final netlist."""

import argparse
import os
import re
import subprocess
import sys

# Register, its reset pin, and the synchronizer that retimes that pin
CLEARED = [
    ("u_lane0/out_valid$_SDFF_PN0_", "rst_n", "u_core_reset.stage2"),
    ("u_lane0/g_controls.user[12]$_SDFF_PN0_", "rst_n", "u_core_reset.stage2"),
    ("u_lane0/g_controls.last[12]$_SDFF_PN0_", "rst_n", "u_core_reset.stage2"),
    ("u_axil/u_slave.s_axil_bvalid$_SDFFE_PP0P_", "s_axil_aresetn", "u_reg_reset.stage2"),
    ("u_axil/u_slave.s_axil_rvalid$_SDFFE_PP0P_", "s_axil_aresetn", "u_reg_reset.stage2"),
]

# Synchronizer stages and their pins
SYNCHRONIZERS = [
    ("u_core_reset.stage1$_DFF_P_", "u_core_reset.stage2$_DFF_P_", "rst_n"),
    ("u_reg_reset.stage1$_DFF_P_", "u_reg_reset.stage2$_DFF_P_", "s_axil_aresetn"),
]


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


# Find each register's pins in the netlist
def read_pins(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    found = {}
    for name in names:
        escaped = re.escape("\\" + name)
        match = re.search(r"^\s*(\S+)\s+%s\s*\((.*?)\);" % escaped, text, re.M | re.S)
        if not match:
            raise Failure(f"{path}: no register {name}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
        for pin in ("D", "Q", "RESET_B"):
            if pin not in pins or not pins[pin]:
                raise Failure(f"{path}: {name} has no net on {pin}")
        found[name] = (match.group(1), pins)
    return found


def sat_name(net):
    return net.replace(" ", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    pins = read_pins(arguments.netlist, [name for name, _, _ in CLEARED] +
                     [name for first, second, _ in SYNCHRONIZERS for name in (first, second)])
    print(f"reset-release: {arguments.label}: {len(pins)} registers found in {arguments.netlist}")

    # Two proofs a synchronizer: its first stage takes the pin, and its second the first
    # With the pin low at two edges, the second stage is then 0 at the next two.
    # Flip-flops, latches and macros are left as free outputs.
    proofs = []
    for first, second, port in SYNCHRONIZERS:
        first_pins = pins[first][1]
        second_pins = pins[second][1]
        proofs.append((first, "stage", f"sat -ignore_unknown_cells -set test_mode 0 -prove {sat_name(first_pins['D'])} {port}",
                       f"D ({first_pins['D']}) equals {port} in function"))
        proofs.append((second, "stage", f"sat -ignore_unknown_cells -set test_mode 0 "
                       f"-prove {sat_name(second_pins['D'])} {sat_name(first_pins['Q'])}",
                       f"D ({second_pins['D']}) equals the first stage ({first_pins['Q']}) in function"))

    # Two proofs a register: the clear follows its pin, and D is 0 while the synchronizer holds
    for name, port, stage in CLEARED:
        master, connections = pins[name]
        proofs.append((name, "clear", f"sat -ignore_unknown_cells -prove {sat_name(connections['RESET_B'])} {port}",
                       f"RESET_B ({connections['RESET_B']}) equals {port} in every mode"))
        proofs.append((name, "release", f"sat -ignore_unknown_cells -set test_mode 0 -set {sat_name(pins[stage + '$_DFF_P_'][1]['Q'])} 0 "
                       f"-prove {sat_name(connections['D'])} 0",
                       f"D ({connections['D']}) is 0 while {stage} is 0 in function"))
    script = os.path.join(arguments.work, "proofs.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {arguments.liberty}\n")
        handle.write("blackbox sg13g2_*df* sg13g2_dlh* sg13g2_dll* sg13g2_*lgcp*\n")
        for path in arguments.macro_liberty:
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"read_verilog {arguments.netlist}\n")
        handle.write("hierarchy -top monreale_dmc\n")
        handle.write("flatten\n")
        for _, _, command, _ in proofs:
            handle.write(command + "\n")
    log = os.path.join(arguments.work, "proofs.log")
    print(f"reset-release: {arguments.label}: running {len(proofs)} proofs with yosys (log {log})")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!", open(log).read())
    if status != 0 or len(verdicts) != len(proofs):
        raise Failure(f"yosys exited {status} with {len(verdicts)} verdicts for {len(proofs)} proofs (log {log})")

    lines = [f"# Generated by scripts/reset_release.py from {arguments.netlist}",
             "# Each synchronizer retimes its pin through two stages, each register is cleared from its pin,",
             "# and its D pin is 0 while the second stage is 0, so its clear's release needs no timing.",
             "# Flip-flops, latches and macros are free outputs.",
             ""]
    failed = 0
    for (name, kind, _, claim), verdict in zip(proofs, verdicts):
        result = "PASS" if verdict.endswith("SUCCESS") else "FAIL"
        failed += result == "FAIL"
        lines.append(f"{result}  {kind:8s} {name}: {claim}")
        print(f"reset-release: {arguments.label}: {result} {kind} {name}")
    lines.append("")
    lines.append(f"{len(proofs) - failed} of {len(proofs)} proofs pass")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failed:
        print(f"reset-release: {arguments.label}: FAIL: {failed} of {len(proofs)} proofs fail")
        return 1
    print(f"reset-release: {arguments.label}: all {len(proofs)} proofs pass")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"reset-release: FAIL: {failure}")
        sys.exit(1)
