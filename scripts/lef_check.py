#!/usr/bin/env python3
"""Pins of a block abstract against its obstructions and the netlist's ports"""

import re
import sys


def read_abstract(path):
    macro = None
    pins = {}
    uses = {}
    obstructions = []
    pin = None
    in_obstructions = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
            layer = None
        elif keyword == "USE" and pin is not None:
            uses[pin] = words[1]
        elif keyword == "OBS":
            in_obstructions = True
            layer = None
        elif keyword == "END":
            if pin is not None and words[1:2] == [pin]:
                pin = None
            elif in_obstructions and len(words) == 1:
                in_obstructions = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word)]
            if keyword == "RECT" and words[1] == "MASK":
                numbers = numbers[1:]
            xs = numbers[0::2]
            ys = numbers[1::2]
            # polygons count by their bounding box, which can only add findings
            box = (layer, min(xs), min(ys), max(xs), max(ys))
            if in_obstructions:
                obstructions.append(box)
            elif pin is not None:
                pins[pin].append(box)
    return macro, pins, uses, obstructions


def read_ports(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not header:
        raise ValueError(f"no module {module} in {path}")
    ports = []
    for declaration in re.finditer(r"\b(?:input|output|inout)\b([^;]*);", header.group(1)):
        body = declaration.group(1)
        body = re.sub(r"\b(?:wire|logic|reg|signed)\b", "", body)
        bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", body)
        names = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", body[bus.end():] if bus else body)
        for name in names:
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def overlap(first, second):
    return (first[0] == second[0] and first[1] < second[3] and second[1] < first[3]
            and first[2] < second[4] and second[2] < first[4])


def rect(box):
    return f"{box[0]} {box[1]:g} {box[2]:g} {box[3]:g} {box[4]:g}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_check.py LEF NETLIST")
    findings = []
    try:
        macro, pins, uses, obstructions = read_abstract(sys.argv[1])
        ports = read_ports(sys.argv[2], macro)
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"cannot read the inputs: {error}")
        print("LEF FAIL")
        sys.exit(1)

    # supply pins
    for use in ("POWER", "GROUND"):
        supplies = [name for name, kind in uses.items() if kind == use]
        if not supplies:
            findings.append(f"no {use} pin")
        for name in supplies:
            if not pins[name]:
                findings.append(f"{name}: supply pin without a shape")

    # ports against pins
    for port in ports:
        if not pins.get(port):
            findings.append(f"{port}: port of the netlist without a pin shape")
    for name in pins:
        if uses.get(name) not in ("POWER", "GROUND") and name not in ports:
            findings.append(f"{name}: pin without a port in the netlist")

    # pins under obstructions
    for name, shapes in pins.items():
        for shape in shapes:
            for obstruction in obstructions:
                if overlap(shape, obstruction):
                    kind = "supply" if uses.get(name) in ("POWER", "GROUND") else "signal"
                    findings.append(f"{name}: {kind} pin shape {rect(shape)} lies under obstruction {rect(obstruction)}")

    for finding in findings:
        print(finding)
    print(f"{len(pins)} pins, {len(ports)} ports, {len(obstructions)} obstructions, {len(findings)} findings")
    print("LEF FAIL" if findings else "LEF PASS")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
