#!/usr/bin/env python3
"""Pins of two block abstracts."""

import argparse
import sys
from decimal import Decimal, InvalidOperation

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE"}


class Failure(Exception):
    pass


def numbers(path, number, words):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise Failure(f"{path}:{number}: unparsed coordinates: {' '.join(words)}")


# Read the macro's size and every pin, with its attributes and its shapes by port
def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    macros = []
    size = None
    pins = {}
    pin = None
    port = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # Lines of a pin
        if pin is not None:
            if words == ["END", pin["name"]]:
                if port is not None:
                    raise Failure(f"{path}:{number}: pin {pin['name']} ends inside a port")
                pins[pin["name"]] = pin
                pin = None
            elif words == ["PORT"]:
                port = []
                layer = None
            elif words == ["END"] and port is not None:
                pin["ports"].append(sorted(port))
                port = None
            elif port is not None and words[0] == "LAYER" and words[-1] == ";":
                layer = " ".join(words[1:-1])
            elif port is not None and words[0] in ("RECT", "POLYGON") and words[-1] == ";":
                if layer is None:
                    raise Failure(f"{path}:{number}: pin {pin['name']} has a shape before its layer")
                pin["shape_count"] += 1
                port.append((layer, words[0], numbers(path, number, words[1:-1])))
            elif port is None and words[-1] == ";" and (words[0] in PIN_STATEMENTS or words[0].startswith("ANTENNA")):
                pin["attributes"].setdefault(words[0], []).append(" ".join(words[1:-1]))
            else:
                raise Failure(f"{path}:{number}: unparsed line in pin {pin['name']}: {line.strip()}")
            continue

        # Lines of the macro
        if words[0] == "MACRO" and len(words) == 2:
            macros.append(words[1])
        elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
            size = numbers(path, number, [words[1], words[3]])
        elif words[0] == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise Failure(f"{path}:{number}: pin {words[1]} is given twice")
            pin = {"name": words[1], "attributes": {}, "ports": [], "shape_count": 0}
    if pin is not None:
        raise Failure(f"{path}: pin {pin['name']} has no END")
    if len(macros) != 1:
        raise Failure(f"{path} holds {len(macros)} macros, 1 expected")
    if size is None:
        raise Failure(f"{path} gives no SIZE")
    if not pins:
        raise Failure(f"{path} holds no pin")
    return macros[0], size, pins


def text(values):
    return " ".join(format(value.normalize(), "f") for value in values)


def attribute(pin, name):
    values = pin["attributes"].get(name)
    return " ".join(values) if values else "none"


def pin_kind(pin):
    return "supply" if attribute(pin, "USE") in ("POWER", "GROUND") else "signal"


# List the differences of one pin
def compare_pin(name, reference, other):
    problems = []
    for key in sorted(set(reference["attributes"]) | set(other["attributes"])):
        if attribute(reference, key) != attribute(other, key):
            problems.append(f"{key} {attribute(other, key)}, {attribute(reference, key)} in the reference")
    layers = sorted({shape[0] for port in reference["ports"] for shape in port})
    other_layers = sorted({shape[0] for port in other["ports"] for shape in port})
    if layers != other_layers:
        problems.append(f"layers {' '.join(other_layers) or 'none'}, {' '.join(layers) or 'none'} in the reference")
    if len(reference["ports"]) != len(other["ports"]):
        problems.append(f"{len(other['ports'])} ports, {len(reference['ports'])} in the reference")
    if reference["shape_count"] != other["shape_count"]:
        problems.append(f"{other['shape_count']} shapes, {reference['shape_count']} in the reference")
    shapes = sorted(shape for port in reference["ports"] for shape in port)
    other_shapes = sorted(shape for port in other["ports"] for shape in port)
    for layer, kind, values in sorted(set(shapes) - set(other_shapes)):
        problems.append(f"no {kind} on {layer} at {text(values)}")
    for layer, kind, values in sorted(set(other_shapes) - set(shapes)):
        problems.append(f"{kind} on {layer} at {text(values)}, which the reference lacks")
    if not problems and sorted(reference["ports"]) != sorted(other["ports"]):
        problems.append("its shapes are grouped into other ports")
    return [f"pin {name}: {problem}" for problem in problems]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract whose pins are kept")
    parser.add_argument("abstract", help="abstract to hold to them")
    arguments = parser.parse_args()

    try:
        print(f"pin-compare: reading {arguments.reference}")
        reference_macro, reference_size, reference_pins = read_abstract(arguments.reference)
        print(f"pin-compare: reading {arguments.abstract}")
        macro, size, pins = read_abstract(arguments.abstract)
    except Failure as failure:
        print(f"pin-compare: FAIL: {failure}")
        return 1

    # Compare the macro
    faults = []
    if macro != reference_macro:
        faults.append(f"macro {macro}, {reference_macro} in the reference")
    if size != reference_size:
        faults.append(f"SIZE {text(size[:1])} BY {text(size[1:])}, "
                      f"{text(reference_size[:1])} BY {text(reference_size[1:])} in the reference")
    counts = {kind: sum(1 for pin in reference_pins.values() if pin_kind(pin) == kind) for kind in ("signal", "supply")}
    print(f"pin-compare: reference {reference_macro}, SIZE {text(reference_size[:1])} BY {text(reference_size[1:])}, "
          f"{len(reference_pins)} pins ({counts['signal']} signal, {counts['supply']} supply)")
    if len(pins) != len(reference_pins):
        faults.append(f"{len(pins)} pins, {len(reference_pins)} in the reference")

    # Compare every pin
    differing = set()
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
        differing.add(name)
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is not in the reference")
        differing.add(name)
    for name in sorted(set(pins) & set(reference_pins)):
        problems = compare_pin(name, reference_pins[name], pins[name])
        if problems:
            faults.extend(problems)
            differing.add(name)

    for fault in faults:
        print(f"pin-compare: FAIL: {fault}")
    if faults:
        noun = "difference" if len(faults) == 1 else "differences"
        print(f"pin-compare: FAIL: {len(differing)} of {len(reference_pins)} pins differ, {len(faults)} {noun} in all")
        return 1
    print(f"pin-compare: PASS, all {len(pins)} pins and the size of {arguments.abstract} match the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
