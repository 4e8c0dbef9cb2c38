#!/usr/bin/env python3
"""Hand-off views of a block, held against each other"""

import argparse
import os
import re
import sys

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
CHECK_ROLES = {"setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
               "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling")}
EDGE_ARCS = ("rising_edge", "falling_edge")
TREE_ARCS = ("min_clock_tree_path", "max_clock_tree_path")
DELAY_TABLES = ("cell_rise", "cell_fall")
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == word[-1] == '"' else word


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    words = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = words.index(";", position)
            stack[-1].attributes[word] = unquote(" ".join(words[position + 2:end]))
            position = end + 1
        elif following == "(":
            end = words.index(")", position)
            args = [unquote(item) for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex.append((word, args))
        else:
            raise ValueError(f"{path}: unexpected '{word}' after {' '.join(words[max(0, position - 4):position])}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def table_values(group):
    for name, args in group.complex:
        if name == "values":
            return [float(number) for arg in args for number in arg.replace(",", " ").split()]
    return []


def read_liberty(path):
    root = parse_liberty(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells")
    cell = cells[0]
    widths = {}
    for kind in library.find("type"):
        low, high = sorted((int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])))
        widths[kind.args[0]] = (low, high)
    pins = {}

    def add_pin(name, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.attributes if group else {})
        arcs = []
        for timing in (group.find("timing") if group else []):
            tables = {table.kind: table_values(table) for table in timing.groups}
            arcs.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"),
                         tables))
        pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                      "arcs": arcs}

    for group in cell.find("pin"):
        for name in group.args:
            add_pin(name, group, {})
    for bus in cell.find("bus"):
        bits = bus.find("pin")
        for group in bits:
            for name in group.args:
                add_pin(name, group, bus.attributes)
        if not bits:
            low, high = widths.get(bus.attributes.get("bus_type"), (0, -1))
            for bit in range(low, high + 1):
                add_pin(f"{bus.args[0]}[{bit}]", None, bus.attributes)
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.find("pg_pin") if group.args}
    levels = {args[0]: float(args[1]) for name, args in library.complex if name == "voltage_map" and len(args) == 2}
    return {"library": library.args[0] if library.args else "", "cell": cell.args[0] if cell.args else "",
            "voltage": library.attributes.get("nom_voltage"), "temperature": library.attributes.get("nom_temperature"),
            "pins": pins, "supplies": supplies, "levels": levels}


def read_verilog(path, module):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise ValueError(f"no module {module} in {path}")
    body = found.group(1)
    ports = {}
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", body):
        direction = declaration.group(1)
        for name in re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", declaration.group(5)):
            if declaration.group(2):
                low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    assigns = re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body)
    return ports, assigns, connections(body)


def connections(body):
    used = set(re.findall(r"\.\w+\s*\(\s*([^()\s]+)\s*\)", body))
    used |= {source for target, source in re.findall(r"\bassign\s+([^=;]+?)\s*=\s*([^;]+?)\s*;", body)}
    single = {net: cell for cell, net in re.findall(
        r"\n\s*(\S+)\s+\S+\s*\(\s*\.\w+\s*\(\s*([^()\s]+)\s*\)\s*\)\s*;", body)}
    return used, {net for net, cell in single.items() if "tie" in cell}


def read_lef(path, module):
    size = None
    pins = {}
    obstructions = 0
    pin = None
    in_macro = False
    in_obstructions = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = words[1] == module
        elif not in_macro:
            continue
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "END":
            if pin is not None and words[1:2] == [pin]:
                pin = None
            elif in_obstructions and len(words) == 1:
                in_obstructions = False
            elif words[1:2] == [module]:
                in_macro = False
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", word)]
            if in_obstructions:
                obstructions += 1
            elif pin is not None:
                pins[pin]["shapes"].append((layer, *numbers[-4:]))
    if size is None:
        raise ValueError(f"no macro {module} with a size in {path}")
    return size, pins, obstructions


def read_spef(path):
    header = {}
    names = {}
    ports = {}
    section = None
    nets = 0
    total = 0.0
    for line in open(path):
        if line.startswith("*D_NET"):
            words = line.split()
            nets += 1
            total += float(words[2])
            section = "nets"
            continue
        if section == "nets":
            continue
        words = line.split()
        if not words:
            continue
        if words[0] in ("*NAME_MAP", "*PORTS"):
            section = words[0]
        elif section == "*NAME_MAP" and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]
        elif section == "*PORTS" and len(words) >= 2 and words[1] in SPEF_DIRECTIONS:
            ports[names.get(words[0], words[0])] = SPEF_DIRECTIONS[words[1]]
        elif words[0].startswith("*") and not words[0][1:].isdigit():
            header[words[0]] = words[1:]
            section = None
    unit = {"PF": 1.0, "FF": 1e-3}.get(header.get("*C_UNIT", ["1", "PF"])[1].upper())
    scale = float(header.get("*C_UNIT", ["1"])[0]) * (unit or 0.0)
    design = " ".join(header.get("*DESIGN", [])).strip('"')
    return {"design": design, "ports": ports, "nets": nets, "capacitance_pf": total * scale}


def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    clocks = {}
    inputs = set()
    outputs = set()
    cases = set()
    unheld = set()
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = set()
        for listed, single in re.findall(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", line):
            ports |= set((listed or single).split())
        if words[0] in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name\s+\{?([^\s}]+)", line)
            target = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]\s*$", line)
            clocks[name.group(1) if name else words[-1]] = set((target.group(1) or target.group(2)).split()) if target else set()
        elif words[0] == "set_input_delay":
            inputs |= ports
        elif words[0] == "set_output_delay":
            outputs |= ports
        elif words[0] == "set_case_analysis":
            cases |= ports
        elif words[0] == "set_false_path" and "-hold" in words and "-from" in words:
            unheld |= ports
    return {"clocks": clocks, "inputs": inputs, "outputs": outputs, "cases": cases, "unheld": unheld}


def corner_conditions(corner):
    found = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    if not found:
        return None
    voltage = float(f"{found.group(1)}.{found.group(2)}")
    temperature = float(found.group(4)) * (-1 if found.group(3) else 1)
    return voltage, temperature


def mean(values):
    return sum(values) / len(values) if values else 0.0


def main():
    parser = argparse.ArgumentParser(description="Hold a block's hand-off views against each other.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--design", default="pec")
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first, fastest last")
    parser.add_argument("--modes", nargs="+", required=True, help="the first is the mode of the timing models")
    options = parser.parse_args()
    design = options.design
    folder = options.views
    findings = []

    # files
    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    expected += [f"{design}_{corner}.{kind}" for kind in ("lib", "spef") for corner in options.corners]
    expected += [f"{design}_{mode}.sdc" for mode in options.modes]
    present = set()
    for name in expected:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            findings.append(f"{name}: missing")
        elif os.path.getsize(path) == 0:
            findings.append(f"{name}: empty")
        else:
            present.add(name)
    if f"{design}.gds" in present:
        with open(os.path.join(folder, f"{design}.gds"), "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                findings.append(f"{design}.gds: no GDSII header record")

    def load(name, reader, *args):
        if name not in present:
            return None
        try:
            return reader(os.path.join(folder, name), *args)
        except (OSError, ValueError, IndexError, KeyError) as error:
            findings.append(f"{name}: cannot be read ({error})")
            return None

    verilog = load(f"{design}.v", read_verilog, design)
    abstract = load(f"{design}.lef", read_lef, design)
    models = {corner: load(f"{design}_{corner}.lib", read_liberty) for corner in options.corners}
    parasitics = {corner: load(f"{design}_{corner}.spef", read_spef) for corner in options.corners}
    constraints = {mode: load(f"{design}_{mode}.sdc", read_sdc) for mode in options.modes}
    ports = verilog[0] if verilog else {}

    # netlist
    if verilog:
        if not ports:
            findings.append(f"{design}.v: module {design} has no ports")
        for target, source in verilog[1]:
            if target not in ports:
                continue
            if ports[target] != "output":
                findings.append(f"{design}.v: assign drives the {ports[target]} port {target}")
            elif re.fullmatch(r"\d*'[bhdo][0-9a-fA-FxXzZ_]+|\d+", source):
                findings.append(f"{design}.v: output {target} is tied to {source}")
            elif source in ports:
                findings.append(f"{design}.v: output {target} is a feedthrough of {source}")

    # abstract
    if abstract and verilog:
        (width, height), pins, obstructions = abstract
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for use in ("POWER", "GROUND"):
            if not any(pin["use"] == use for pin in pins.values()):
                findings.append(f"{design}.lef: no {use} pin")
        for name in sorted(set(ports) - set(signals)):
            findings.append(f"{design}.lef: port {name} of the netlist has no pin")
        for name in sorted(set(signals) - set(ports)):
            findings.append(f"{design}.lef: pin {name} is no port of the netlist")
        for name in sorted(set(signals) & set(ports)):
            pin = signals[name]
            if pin["direction"] != ports[name]:
                findings.append(f"{design}.lef: pin {name} is {pin['direction']}, the netlist's port {ports[name]}")
            edge = [shape for shape in pin["shapes"]
                    if min(shape[1], shape[2]) <= 1e-6 or shape[3] >= width - 1e-6 or shape[4] >= height - 1e-6]
            if not pin["shapes"]:
                findings.append(f"{design}.lef: pin {name} has no shape")
            elif not edge:
                findings.append(f"{design}.lef: pin {name} does not reach the die edge")
        if not obstructions:
            findings.append(f"{design}.lef: no obstruction")

    # timing models, one a corner
    clock_ports = set()
    timing_mode = constraints.get(options.modes[0])
    if timing_mode:
        for targets in timing_mode["clocks"].values():
            clock_ports |= targets
        if not clock_ports:
            findings.append(f"{design}_{options.modes[0]}.sdc: no clock on a port")
    for corner, model in models.items():
        if not model or not verilog or not timing_mode:
            continue
        name = f"{design}_{corner}.lib"
        if model["library"] != f"{design}_{corner}":
            findings.append(f"{name}: library {model['library']}, not {design}_{corner}")
        if model["cell"] != design:
            findings.append(f"{name}: cell {model['cell']}, not {design}")
        conditions = corner_conditions(corner)
        try:
            nominal = (float(model["voltage"]), float(model["temperature"]))
        except (TypeError, ValueError):
            nominal = None
        if conditions and nominal != conditions:
            findings.append(f"{name}: nominal {model['voltage']} V, {model['temperature']} C, "
                            f"not {conditions[0]:g} V, {conditions[1]:g} C")
        pins = model["pins"]
        for pin in sorted(set(ports) - set(pins)):
            findings.append(f"{name}: port {pin} of the netlist has no pin")
        for pin in sorted(set(pins) - set(ports)):
            findings.append(f"{name}: pin {pin} is no port of the netlist")
        for pin in sorted(set(pins) & set(ports)):
            if pins[pin]["direction"] != ports[pin]:
                findings.append(f"{name}: pin {pin} is {pins[pin]['direction']}, the netlist's port {ports[pin]}")
        for pin in sorted(clock_ports):
            if pin in pins and not pins[pin]["clock"]:
                findings.append(f"{name}: clock port {pin} is no clock pin")
        for pin, data in sorted(pins.items()):
            for related, kind, tables in data["arcs"]:
                if kind in EDGE_ARCS + CHECK_ROLES["setup"] + CHECK_ROLES["hold"] and related not in clock_ports:
                    findings.append(f"{name}: {kind} arc of {pin} related to {related}, which is no clock")
            if pin in clock_ports or pin not in ports:
                continue
            kinds = {arc[1] for arc in data["arcs"] if arc[0] in clock_ports}
            if data["direction"] == "input" and not kinds:
                if pin not in timing_mode["cases"] and pin in verilog[2][0]:
                    findings.append(f"{name}: input {pin} has no arc, though it is used and not held constant")
            elif data["direction"] == "input":
                for role, types in CHECK_ROLES.items():
                    if not kinds & set(types) and not (role == "hold" and pin in timing_mode["unheld"]):
                        findings.append(f"{name}: input {pin} has no {role} arc")
            elif data["direction"] == "output" and not kinds & set(EDGE_ARCS) and pin not in verilog[2][1]:
                findings.append(f"{name}: output {pin} has no arc from a clock and no tie cell")

        # supply pins
        supplies = {pin: data["use"] for pin, data in (abstract[1].items() if abstract else [])
                    if data["use"] in ("POWER", "GROUND")}
        roles = {"POWER": "primary_power", "GROUND": "primary_ground"}
        for pin, use in sorted(supplies.items()):
            if model["supplies"].get(pin) != roles[use]:
                findings.append(f"{name}: {design}.lef's {use.lower()} pin {pin} is no {roles[use]} pg_pin")
            level = model["levels"].get(pin)
            wanted = conditions[0] if use == "POWER" and conditions else 0.0
            if level is None or abs(level - wanted) > 1e-6:
                findings.append(f"{name}: voltage map of {pin} is {level}, not {wanted:g} V")
        for pin in sorted(set(model["supplies"]) - set(supplies)):
            findings.append(f"{name}: pg_pin {pin} is no supply pin of {design}.lef")

    # delays against the corners
    loaded = [corner for corner in options.corners if models.get(corner)]
    delays = {}
    checks = {}
    for corner in loaded:
        for pin, data in models[corner]["pins"].items():
            for related, kind, tables in data["arcs"]:
                if kind in EDGE_ARCS + TREE_ARCS:
                    values = [value for table in DELAY_TABLES for value in tables.get(table, [])]
                    delays.setdefault((pin, related, kind), {})[corner] = mean(values)
                elif any(kind in types for types in CHECK_ROLES.values()):
                    checks.setdefault((pin, related, kind), {})[corner] = sorted(
                        value for table in tables.values() for value in table)
    for slower, faster in zip(loaded, loaded[1:]):
        common = [key for key, values in delays.items() if slower in values and faster in values]
        if not common:
            findings.append(f"no clock-to-output or clock tree arc in both {slower} and {faster}")
            continue
        for pin, related, kind in common:
            arc = f"{kind} {related} to {pin}" if related else f"{kind} of {pin}"
            faster_delay = delays[(pin, related, kind)][faster]
            slower_delay = delays[(pin, related, kind)][slower]
            if faster_delay >= slower_delay:
                findings.append(f"{arc}: {faster_delay:.4f} ns at {faster}, not below {slower_delay:.4f} ns at {slower}")
        same = [key for key, values in checks.items()
                if slower in values and faster in values and values[slower] == values[faster]]
        if same and len(same) == sum(1 for values in checks.values() if slower in values and faster in values):
            findings.append(f"every setup and hold value of {slower} equals that of {faster}")

    # parasitics, one a corner
    for corner, extraction in parasitics.items():
        if not extraction:
            continue
        name = f"{design}_{corner}.spef"
        if extraction["design"] != design:
            findings.append(f"{name}: design {extraction['design']}, not {design}")
        if not extraction["nets"]:
            findings.append(f"{name}: no net")
        if verilog and extraction["ports"] != ports:
            missing = sorted(set(ports) - set(extraction["ports"]))
            extra = sorted(set(extraction["ports"]) - set(ports))
            turned = sorted(pin for pin in set(ports) & set(extraction["ports"]) if ports[pin] != extraction["ports"][pin])
            findings.append(f"{name}: ports differ from the netlist's ({len(missing)} missing, {len(extra)} extra, "
                            f"{len(turned)} of another direction)")
    extracted = [corner for corner in options.corners if parasitics.get(corner)]
    for slower, faster in zip(extracted, extracted[1:]):
        first = parasitics[slower]
        second = parasitics[faster]
        if first["nets"] != second["nets"]:
            findings.append(f"{first['nets']} nets at {slower}, {second['nets']} at {faster}")
        if second["capacitance_pf"] >= first["capacitance_pf"]:
            findings.append(f"net capacitance {second['capacitance_pf']:.2f} pF at {faster}, "
                            f"not below {first['capacitance_pf']:.2f} pF at {slower}")

    # constraints, one a mode
    for mode, sdc in constraints.items():
        if not sdc:
            continue
        name = f"{design}_{mode}.sdc"
        if not sdc["clocks"]:
            findings.append(f"{name}: no clock")
        clocked = set()
        for targets in sdc["clocks"].values():
            clocked |= targets
        for pin, direction in sorted(ports.items()):
            if pin in clocked:
                continue
            if direction == "input" and pin not in sdc["inputs"] | sdc["cases"]:
                findings.append(f"{name}: input {pin} has no input delay")
            elif direction == "output" and pin not in sdc["outputs"]:
                findings.append(f"{name}: output {pin} has no output delay")
        for pin in sorted((sdc["inputs"] | sdc["outputs"] | sdc["cases"] | clocked) - set(ports)):
            findings.append(f"{name}: {pin} is no port of the netlist")

    for finding in findings:
        print(finding)
    arcs = sum(len(data["arcs"]) for data in models[loaded[0]]["pins"].values()) if loaded else 0
    print(f"{len(present)} of {len(expected)} files, {len(ports)} ports, {arcs} arcs at {loaded[0] if loaded else '-'}, "
          f"{len(findings)} findings")
    print("VIEWS FAIL" if findings else "VIEWS PASS")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
