#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, as Tcl for flow/eco_patch.tcl."""

# usage: eco_cones.py LIBERTY BASE.v REVISION.v PREFIX > patch.tcl (summary on stderr)
#
# Registers, clock gates, macros and ports keep their names between the netlists, but gates
# and nets don't, and ABC restructures logic far from the change. Every net is therefore
# simulated on the same random words at those named sources. A register input whose word
# differs is changed, and the patch is the revision's cone behind it, cut wherever a net has
# the word of a base net (or of its complement, through an inverter). Nets that are almost
# constant over the words are never taken as a cut, since their word tells too little, and
# neither are nets whose cone reads a register that only the revision has. A rare term beside
# such a register can hide it: the clamp's CLAMP clear request, Q xor (STATUS write of bit 10),
# read as the base's clear term on every word, since the write decode was 0 on all of them.
#
# Yosys merges equivalent flops and keeps one name of each group, and the two syntheses need
# not keep the same one (table_seed[12] in the base is table_base[20] in the clamp revision).
# A flop missing from either netlist is therefore paired by function first: all of them start
# in one class per cell type, and a class is split by the words of its members' inputs until
# no class splits. A class with members on both sides is one source, its base flops stay, and
# its revision flops read as the first of them.

import hashlib
import random
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
ANCHOR = re.compile(r"sg13g2_(s?df|dl|s?lgcp|sighold)|^RM_IHPSG13")
REGISTER = re.compile(r"^sg13g2_(s?df|dl|s?lgcp)")
CONTROL_PINS = {"CLK", "RESET_B", "SET_B", "SCE"}
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)")
TIE = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
IDENTIFIER = re.compile(r"\\(\S+)\s*|([A-Za-z_][\w$]*)\s*")
INDEX = re.compile(r"\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]\s*")
CONSTANT = re.compile(r"(\d+)'[bh]([0-9a-fA-FxXzZ]+)\s*")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("wire", "input", "output", "reg"):
                self.declare(word, statement)
            elif word == "assign":
                left, right = statement[6:].split("=", 1)
                self.cells.append(("assign", "assign%d" % len(self.cells),
                                   {"A": self.bits(right), "Y": self.bits(left)}))
            else:
                self.instance(statement)
        self.driver = {}
        for index, (kind, name, pins) in enumerate(self.cells):
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        if bit is not None and not isinstance(bit, int):
                            self.driver[bit] = (index, pin)
        self.by_name = {name: index for index, (kind, name, pins) in enumerate(self.cells)}

    def declare(self, word, statement):
        rest = statement[len(word):].strip()
        high, low = 0, 0
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*", rest)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            rest = rest[match.end():]
        name = rest.strip().lstrip("\\").strip()
        bits = [name] if not match else ["%s[%d]" % (name, i) for i in range(high, low - 1, -1)]
        if match:
            self.widths[name] = (high, low)
        if word == "input":
            self.inputs += bits
        elif word == "output":
            self.outputs += bits

    def bits(self, expression):
        expression = expression.strip()
        result = []
        position = 0
        while position < len(expression):
            character = expression[position]
            if character in "{},\t\n ":
                position += 1
                continue
            match = CONSTANT.match(expression, position)
            if match:
                width, digits = int(match.group(1)), match.group(2)
                base = 16 if "'h" in match.group(0) else 2
                digits = digits.lower().replace("x", "0").replace("z", "0")
                value = int(digits, base)
                result += [(value >> i) & 1 for i in range(width - 1, -1, -1)]
                position = match.end()
                continue
            match = IDENTIFIER.match(expression, position)
            if not match:
                raise ValueError("cannot read %r" % expression[position:position + 40])
            name = match.group(1) or match.group(2)
            position = match.end()
            index = INDEX.match(expression, position)
            if index:
                position = index.end()
                high = int(index.group(1))
                low = int(index.group(2)) if index.group(2) is not None else high
                step = -1 if high >= low else 1
                result += ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            elif name in self.widths:
                high, low = self.widths[name]
                result += ["%s[%d]" % (name, i) for i in range(high, low - 1, -1)]
            else:
                result.append(name)
        return result

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
        if not match:
            raise ValueError("cannot read %r" % statement[:80])
        kind, name = match.group(1), match.group(2).lstrip("\\")
        pins = {}
        position = match.end()
        for pin in re.finditer(r"\.(\w+)\s*\(", statement[position:]):
            start = position + pin.end()
            depth, end = 1, start
            while depth:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                end += 1
            pins[pin.group(1)] = self.bits(statement[start:end - 1])
        self.cells.append((kind, name, pins))


WORDS = 1 << 15
MASK = (1 << WORDS) - 1
RARE = 64


def liberty_functions(path):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin and "IQ" not in match.group(1) and "int_" not in match.group(1):
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(cell, pin)] = compile(expression, cell, "eval")
    return functions


def word(*name):
    """Random word of a named source: half the patterns even, a quarter dense, a quarter sparse."""
    generator = random.Random(repr(name))
    quarter = WORDS // 4
    even = generator.getrandbits(2 * quarter)
    dense = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    sparse = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    return even | dense << (2 * quarter) | sparse << (3 * quarter)


class Simulation:
    """Words of every net of one netlist, with the named sources in labels drawn under their label."""

    def __init__(self, netlist, functions, labels=None):
        labels = labels or {}
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        for bit in netlist.inputs:
            self.values[bit] = word("port", bit)
        for kind, name, pins in netlist.cells:
            if ANCHOR.search(kind) or kind in TIE:
                for pin, bits in pins.items():
                    if pin in OUTPUT_PINS:
                        for position, bit in enumerate(bits):
                            if not isinstance(bit, str):
                                continue
                            if kind in TIE:
                                self.values[bit] = MASK if TIE[kind] else 0
                            else:
                                label = labels.get(name, ("register", name))
                                self.values[bit] = word(*label, pin, len(bits) - 1 - position)

    def __call__(self, bit):
        if isinstance(bit, int):
            return MASK if bit else 0
        values = self.values
        if bit in values:
            return values[bit]
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in self.netlist.driver:
                values[top] = word("undriven", top)
                stack.pop()
                continue
            index, pin = self.netlist.driver[top]
            kind, name, pins = self.netlist.cells[index]
            inputs = {p: bits for p, bits in pins.items() if p not in OUTPUT_PINS}
            missing = [b for bits in inputs.values() for b in bits if isinstance(b, str) and b not in values]
            if missing:
                stack += missing
                continue
            if kind == "assign":
                value = self(inputs["A"][pins["Y"].index(top)])
            elif TRANSPARENT.search(kind):
                value = self(inputs["A"][0])
            else:
                scope = {p: self(bits[0]) for p, bits in inputs.items()}
                value = eval(self.functions[(kind, pin)], {}, scope) & MASK
            values[top] = value
            stack.pop()
        return values[bit]


def rare(value):
    ones = bin(value).count("1")
    return ones < RARE or ones > WORDS - RARE


def digest(value):
    return hashlib.sha1(value.to_bytes(WORDS // 8, "little")).hexdigest()


def match_registers(base, revision, functions):
    """Classes of the flops that only one netlist has, as {name: label} for each netlist."""
    loose = []
    for side, netlist, other in (("base", base, revision), ("revision", revision, base)):
        for kind, name, pins in netlist.cells:
            if REGISTER.search(kind) and name not in other.by_name:
                loose.append((side, name, pins, re.sub(r"_\d+$", "", kind)))

    # A nearly constant data word matches too easily, so its flop is set apart and the classes
    # are split again from the start.
    alone = set()
    while True:
        classes = {(side, name): ("alone", side, name) if (side, name) in alone else ("class", family)
                   for side, name, pins, family in loose}
        while True:
            labels = {"base": {}, "revision": {}}
            for (side, name), label in classes.items():
                labels[side][name] = label
            values = {"base": Simulation(base, functions, labels["base"]),
                      "revision": Simulation(revision, functions, labels["revision"])}
            split = {}
            nearly_constant = set()
            for side, name, pins, family in loose:
                inputs = []
                for pin, bits in sorted(pins.items()):
                    if pin in OUTPUT_PINS:
                        continue
                    words = [values[side](bit) for bit in bits]
                    if pin not in CONTROL_PINS and any(rare(value) for value in words):
                        nearly_constant.add((side, name))
                    inputs.append((pin, [digest(value) for value in words]))
                key = repr((classes[(side, name)], inputs))
                split[(side, name)] = ("class", hashlib.sha1(key.encode()).hexdigest()[:16])
            if len(set(split.values())) == len(set(classes.values())):
                break
            classes = split
        if nearly_constant <= alone:
            return labels
        alone |= nearly_constant


def database_name(name):
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    functions = liberty_functions(sys.argv[1])
    base = Netlist(sys.argv[2])
    revision = Netlist(sys.argv[3])
    prefix = sys.argv[4]

    # flops of one class are one source, under the name of its first base flop
    labels = match_registers(base, revision, functions)
    base_value = Simulation(base, functions, labels["base"])
    revision_value = Simulation(revision, functions, labels["revision"])
    first = {}
    for name in sorted(labels["base"]):
        first.setdefault(labels["base"][name], name)
    alias = {name: first[label] for name, label in labels["revision"].items() if label in first}
    kept = {name for name, label in labels["base"].items() if label in labels["revision"].values()}

    # where each word is found in the base: gate outputs first, then registers and ports
    found = {}
    for index, (kind, name, pins) in enumerate(base.cells):
        if kind == "assign" or TRANSPARENT.search(kind) or kind in TIE:
            continue
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS:
                for bit in bits:
                    if isinstance(bit, str):
                        found.setdefault(base_value(bit), ("pin", name, pin))
    for bit in base.inputs:
        found.setdefault(base_value(bit), ("port", bit))

    lines = []
    new_cells = Counter()
    created = {}

    def real(bit):
        while isinstance(bit, str) and bit in revision.driver:
            index, pin = revision.driver[bit]
            kind, name, pins = revision.cells[index]
            if kind == "assign":
                bit = pins["A"][pins["Y"].index(bit)]
            elif TRANSPARENT.search(kind):
                bit = pins["A"][0]
            else:
                break
        return bit

    def source(bit):
        """Tcl source of a revision net: a base pin or port, a tie, or the net of a new cell."""
        bit = real(bit)
        if isinstance(bit, int):
            return ("tie", bit)
        if bit in created:
            return created[bit]
        if bit not in revision.driver:
            return ("port", bit)
        index, pin = revision.driver[bit]
        kind, name, pins = revision.cells[index]
        if kind in TIE:
            return ("tie", TIE[kind])
        if ANCHOR.search(kind):
            return ("pin", alias.get(name, name), pin)
        value = revision_value(bit)
        if not rare(value) and bit not in reads_new:
            if value in found:
                return found[value]
            if MASK ^ value in found:
                cell = "%s%d" % (prefix, len(created))
                created[bit] = ("net", cell + "_Y")
                lines.append("cell %s sg13g2_inv_1" % cell)
                lines.append("net %s_Y %s Y" % (cell, cell))
                lines.append("connect %s A %s" % (cell, tcl_source(found[MASK ^ value])))
                new_cells["sg13g2_inv_1"] += 1
                return created[bit]
        cell = "%s%d" % (prefix, len(created))
        created[bit] = ("net", "%s_%s" % (cell, pin))
        connections = [(other, source(bits[0])) for other, bits in sorted(pins.items()) if other not in OUTPUT_PINS]
        lines.append("cell %s %s" % (cell, kind))
        lines.append("net %s_%s %s %s" % (cell, pin, cell, pin))
        for other, value in connections:
            lines.append("connect %s %s %s" % (cell, other, tcl_source(value)))
        new_cells[kind] += 1
        return created[bit]

    # register, clock gate and macro inputs whose words differ, and output ports
    changed = []
    added_registers = []
    for index, (kind, name, pins) in enumerate(revision.cells):
        if not ANCHOR.search(kind):
            continue
        if alias.get(name, name) not in base.by_name:
            added_registers.append(index)
            continue
        name = alias.get(name, name)
        base_pins = base.cells[base.by_name[name]][2]
        for pin, bits in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                continue
            old = base_pins.get(pin, [])
            for position, bit in enumerate(bits):
                if position >= len(old) or revision_value(bit) != base_value(old[position]):
                    changed.append((name, pin, position, len(bits), bit))
    removed = [name for kind, name, pins in base.cells
               if ANCHOR.search(kind) and name not in revision.by_name and name not in kept]
    for bit in revision.outputs:
        if bit not in base.outputs:
            raise SystemExit("output %s is not in the base" % bit)
        if revision_value(bit) != base_value(bit):
            changed.append(("port", bit, 0, 1, bit))

    # nets whose cone reads a register that the base lacks are never cut at a base net
    reads_new = set()
    for index in added_registers:
        for pin, bits in revision.cells[index][2].items():
            if pin in OUTPUT_PINS:
                reads_new.update(bit for bit in bits if isinstance(bit, str))
    loads = {}
    for kind, name, pins in revision.cells:
        if ANCHOR.search(kind):
            continue
        outputs = [bit for pin, bits in pins.items() if pin in OUTPUT_PINS for bit in bits if isinstance(bit, str)]
        for pin, bits in pins.items():
            if pin not in OUTPUT_PINS:
                for bit in bits:
                    if isinstance(bit, str):
                        loads.setdefault(bit, []).extend(outputs)
    stack = list(reads_new)
    while stack:
        for bit in loads.get(stack.pop(), []):
            if bit not in reads_new:
                reads_new.add(bit)
                stack.append(bit)

    # new registers first, since the changed cones may read them
    for index in added_registers:
        kind, name, pins = revision.cells[index]
        lines.append("register %s %s" % (database_name(name), kind))
        for pin, bits in sorted(pins.items()):
            if pin in OUTPUT_PINS and bits and isinstance(bits[0], str):
                created[bits[0]] = ("net", "%sregister%d_%s" % (prefix, len(created), pin))
                lines.append("net %s %s %s" % (created[bits[0]][1], database_name(name), pin))

    for name, pin, position, width, bit in changed:
        term = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
        if name == "port":
            lines.append("drive %s %s" % (database_name(pin), tcl_source(source(bit))))
        else:
            lines.append("reconnect %s %s %s" % (database_name(name), term, tcl_source(source(bit))))

    for index in added_registers:
        kind, name, pins = revision.cells[index]
        for pin, bits in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                lines.append("connect %s %s %s" % (database_name(name), pin, tcl_source(source(bits[0]))))

    for name in removed:
        lines.append("remove %s" % database_name(name))

    print("# functional patch from %s to %s" % (sys.argv[2], sys.argv[3]))
    print("\n".join(lines))
    summary = sys.stderr
    print("changed register, gate and port inputs: %d" % len(changed), file=summary)
    for name, pin, position, width, bit in changed[:60]:
        print("  %s %s" % (name, pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)), file=summary)
    if len(changed) > 60:
        print("  ...", file=summary)
    print("registers matched by function: %d" % len(alias), file=summary)
    for name in sorted(alias):
        print("  %s = %s" % (name, alias[name]), file=summary)
    for name in sorted(kept - set(alias.values())):
        print("  %s kept" % name, file=summary)
    print("registers added: %d, removed: %d" % (len(added_registers), len(removed)), file=summary)
    for index in added_registers:
        print("  + %s" % revision.cells[index][1], file=summary)
    for name in removed:
        print("  - %s" % name, file=summary)
    print("gates added: %d" % sum(new_cells.values()), file=summary)
    for kind, count in sorted(new_cells.items()):
        print("  %-20s %d" % (kind, count), file=summary)


def tcl_source(value):
    if value[0] == "pin":
        return "{pin %s %s}" % (database_name(value[1]), value[2])
    if value[0] == "port":
        return "{port {%s}}" % value[1]
    if value[0] == "tie":
        return "{tie %d}" % value[1]
    return "{net %s}" % value[1]


if __name__ == "__main__":
    main()
