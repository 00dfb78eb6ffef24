#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist."""

import argparse
import json
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*;?\s*$", re.S)
PIN = re.compile(rf"\.({IDENTIFIER})\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?)\s*;?\s*$", re.S)
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$")

# Cells whose output is the register's state, and their output pins
REGISTER_MASTERS = re.compile(r"^(DFF|SDF)")
REGISTER_OUTPUTS = {"QN", "Q"}


class PatchError(Exception):
    pass


def plain(name):
    """Name without the escape of a Verilog escaped identifier."""
    return name[1:] if name.startswith("\\") else name


def split_top(text):
    """Split on commas outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


class Netlist:
    """Flat gate-level netlist: ports, bus widths and instances with bit-level pins."""

    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.path = path
        self.read(path)

    def bits(self, expression):
        """Bit nets of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise PatchError(f"{self.path}: unread concatenation {expression[:60]}")
            result = []
            for part in split_top(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = CONSTANT.match(expression)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise PatchError(f"{self.path}: unknown constant {expression}")
            value = int(digits, 2 if base == "b" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = plain(expression.split()[0]) if expression.startswith("\\") else expression
        if re.match(r"^\S+\[\d+\]$", name) or name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
        if not body:
            raise PatchError(f"{path}: no module")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if statement == ";" or not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in split_top(names):
                    name = plain(name.split()[0]) if name.startswith("\\") else name
                    if msb is not None:
                        self.widths[name] = (int(msb), int(lsb))
                    if kind != "wire":
                        self.ports[name] = kind
                continue
            if statement.startswith("assign"):
                raise PatchError(f"{path}: assign statements are not read: {statement[:60]}")
            match = INSTANCE.match(statement)
            if not match:
                raise PatchError(f"{path}: unread statement: {statement[:80]}")
            master, name, connections = plain(match.group(1)), plain(match.group(2)), match.group(3)
            pins = {}
            for part in split_top(connections):
                pin_match = PIN.match(part)
                if not pin_match or not part.endswith(")"):
                    raise PatchError(f"{path}: unread pin {part[:60]} of {name}")
                pin = plain(pin_match.group(1))
                expression = part[pin_match.end():-1].strip()
                if not expression:
                    continue
                nets = self.bits(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            self.cells[name] = (master, pins)


def read_directions(lef_paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_points(path):
    """Changed points: one 'register NAME', 'new NAME' or 'output NAME' a line."""
    points = {"register": [], "new": [], "output": []}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in points:
            raise PatchError(f"{path}:{number}: unread line: {line}")
        points[words[0]].append(words[1])
    return points


class Patch:
    def __init__(self, netlist, directions, prefix):
        self.netlist = netlist
        self.directions = directions
        self.prefix = prefix
        self.driver = {}
        self.loads = {}
        self.cells = []
        self.nets = {}
        self.copied = {}
        self.cell_of = {}
        self.find_drivers()

    def direction(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = self.directions.get(master)
        if pins is None:
            raise PatchError(f"no LEF view of {master}")
        if pin in pins:
            return pins[pin]
        if base in pins:
            return pins[base]
        raise PatchError(f"{master} has no pin {pin} in its LEF view")

    def find_drivers(self):
        for port, kind in self.netlist.ports.items():
            if kind == "input":
                for net in self.netlist.bits(port):
                    self.driver[net] = ("PORT", port, net)
        for name, (master, pins) in self.netlist.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise PatchError(f"net {net} has two drivers")
                    self.driver[net] = ("CELL", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return bool(REGISTER_MASTERS.match(self.netlist.cells[name][0]))

    def is_macro(self, name):
        master = self.netlist.cells[name][0]
        return not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))

    def cone_registers(self, net, seen=None):
        """Registers and macros whose outputs a net's combinational cone reads."""
        seen = set() if seen is None else seen
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                raise PatchError(f"net {net} has no driver")
            if source[0] == "PORT":
                continue
            name = source[1]
            if self.is_register(name) or self.is_macro(name):
                found.add(name)
                continue
            master, pins = self.netlist.cells[name]
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "OUTPUT":
                    stack.append(input_net)
        return found

    def new_net(self, hint):
        name = f"{self.prefix}net_{len(self.nets)}"
        self.nets[name] = hint
        return name

    def copy(self, net):
        """Reference to the released database's equal of a net, copying its cone."""
        if net.startswith("1'b"):
            return ["const", net[-1]]
        if net in self.copied:
            return self.copied[net]
        source = self.driver.get(net)
        if source is None:
            raise PatchError(f"net {net} has no driver")
        if source[0] == "PORT":
            reference = ["port", source[2]]
        elif self.is_register(source[1]) or self.is_macro(source[1]):
            reference = ["pin", source[1], source[2]]
        else:
            name, pin = source[1], source[2]
            master, pins = self.netlist.cells[name]
            cell = self.cell_of.get(name)
            if cell is None:
                connections = {}
                for input_pin, pin_net in sorted(pins.items()):
                    if self.direction(master, input_pin) != "OUTPUT":
                        connections[input_pin] = self.copy(pin_net)
                cell = {"name": f"{self.prefix}{len(self.cells)}", "master": master, "source": name,
                        "pins": connections}
                self.cells.append(cell)
                self.cell_of[name] = cell
            reference = ["net", self.new_net(net)]
            cell["pins"][pin] = reference
        self.copied[net] = reference
        return reference


def tcl_word(item):
    if re.match(r"^[A-Za-z0-9_./:-]+$", item):
        return item
    return "{" + item + "}"


def tcl_reference(reference):
    return "[list " + " ".join(tcl_word(item) for item in reference) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist of the patched RTL")
    parser.add_argument("points", help="changed points")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every cell and macro")
    parser.add_argument("--scan-map", nargs="+", required=True, help="plain:scan master pairs, without Vt suffix")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--json", required=True, help="record to write")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        directions = read_directions(args.lef)
        points = read_points(args.points)
        patch = Patch(netlist, directions, args.prefix)
        scan_map = dict(pair.split(":") for pair in args.scan_map)

        # add the registers that read a new register through logic alone
        new = set(points["new"])
        for name in new:
            if name not in netlist.cells or not patch.is_register(name):
                raise PatchError(f"new register {name} is not a register of {args.netlist}")
        changed = set(points["register"])
        for name, (master, pins) in netlist.cells.items():
            if name in new or not patch.is_register(name) or "D" not in pins:
                continue
            if patch.cone_registers(pins["D"]) & new:
                changed.add(name)
        for name in changed:
            if name not in netlist.cells or not patch.is_register(name):
                raise PatchError(f"changed register {name} is not a register of {args.netlist}")
        outputs = []
        for port in points["output"]:
            base = re.sub(r"\[\d+\]$", "", port)
            if netlist.ports.get(base) != "output":
                raise PatchError(f"changed output {port} is not an output of {args.netlist}")
            bits = netlist.bits(base) if port == base else [port]
            if port not in bits:
                raise PatchError(f"changed output {port} is not a bit of {base}")
            outputs.extend(bits)
        print(f"eco patch: {len(changed)} changed and {len(new)} new registers, {len(outputs)} changed outputs")

        # give each new register a new output net, which the copied cones read
        for name in sorted(new):
            output = netlist.cells[name][1].get("QN")
            if output is None:
                raise PatchError(f"new register {name} has no QN output")
            patch.copied[output] = ["net", patch.new_net(output)]

        # copy each changed or new register's data cone
        registers = []
        for name in sorted(changed | new):
            master, pins = netlist.cells[name]
            if set(pins) - {"D", "CLK", "QN"}:
                raise PatchError(f"{name} ({master}) has pins beside D, CLK and QN")
            if name in new and pins.get("CLK") not in netlist.ports:
                raise PatchError(f"new register {name} is clocked by {pins.get('CLK')}, not by a clock port")
            match = re.match(r"^(.*?)(_ASAP7_75t_\w+)$", master)
            if not match or match.group(1) not in scan_map:
                raise PatchError(f"{name}: no scan twin of {master}")
            registers.append({"name": name, "new": name in new, "master": scan_map[match.group(1)] + match.group(2),
                              "clock": pins["CLK"], "data": patch.copy(pins["D"]),
                              "output": pins.get("QN")})
        for register in registers:
            if register["new"]:
                register["output_net"] = patch.copied[register["output"]][1]

        # copy each changed output's cone
        output_cones = [{"port": port, "data": patch.copy(port)} for port in outputs]
    except (PatchError, OSError) as error:
        print(f"eco patch: FAIL, {error}", file=sys.stderr)
        return 1

    # write the patch as calls of the stage's own procedures
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/functional_eco.py from {args.netlist} and {args.points}\n\n")
        for register in registers:
            if register["new"]:
                out.write(f"eco_new_register {tcl_word(register['name'])} {register['master']} {register['clock']} "
                          f"{register['output_net']}\n")
        for cell in patch.cells:
            pins = " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in cell["pins"].items())
            out.write(f"eco_cell {cell['name']} {cell['master']} [list {pins}]\n")
        for register in registers:
            out.write(f"eco_register_data {tcl_word(register['name'])} {tcl_reference(register['data'])}\n")
        for cone in output_cones:
            out.write(f"eco_output_data {tcl_word(cone['port'])} {tcl_reference(cone['data'])}\n")
    with open(args.json, "w") as out:
        json.dump({"netlist": args.netlist, "changed": sorted(changed), "new": sorted(new),
                   "cells": patch.cells, "registers": registers, "outputs": output_cones}, out, indent=1)
    masters = {}
    for cell in patch.cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco patch: {len(patch.cells)} cells and {len(patch.nets)} nets to add for {len(registers)} registers"
          f" and {len(output_cones)} outputs")
    for master, count in sorted(masters.items()):
        print(f"  {count:4d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
