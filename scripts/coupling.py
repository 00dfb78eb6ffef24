#!/usr/bin/env python3
"""Coupling between the top's wires and the lanes' wires under them."""

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE = "bgcal_lane"
TOP = "bgcal"
LANE_COUNT = 8
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
CHECKS = ["setup", "hold"]

# Layers that face each other across the boundary: the lane routes signals up
# to M5, the top routes over the lanes on M6 and M7. The lane's M4 runs
# parallel to the top's M6 between the M5 wires, so it is brought up too.
LANE_LAYERS = ["M4", "M5"]
TOP_LAYERS = ["M6", "M7"]

# Lane nets count as under the top's wires where their M5 wire lies below an
# added M6 wire, and top nets where their M6 wire lies above an added M5 wire
FACING = {LANE: ("M5", "M6"), TOP: ("M6", "M5")}

ORIENTS = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}
START = time.time()


class CheckError(Exception):
    pass


def say(text):
    print(f"coupling: [{time.time() - START:5.0f} s] {text}", flush=True)


# Kit views

def read_tech(path):
    """Default width of every routing layer, in microns, and the metal layers of every via."""
    widths = {}
    vias = {}
    layer = None
    kind = None
    via = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer, kind = words[1], None
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif layer and kind == "ROUTING" and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = set()
        elif via and words[0] == "LAYER":
            vias[via].add(words[1])
        elif via and words[0] == "END" and words[1:2] == [via]:
            via = None
    if not widths:
        raise CheckError(f"no routing layer width in {path}")
    return widths, {name: {layer for layer in found if layer.startswith("M")} for name, found in vias.items()}


def read_lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        raise CheckError(f"no SIZE of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


# DEF reading

def statements(lines):
    """Join a section's lines into statements that end with a semicolon."""
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []
    if "".join(buffer).strip():
        raise CheckError(f"unterminated statement: {' '.join(buffer)[:120]}")


class Layout:
    """What the check needs of a routed DEF: units, die, instances and the wires of some layers."""

    def __init__(self, path, layers, tech_widths, tech_vias):
        self.path = path
        self.layers = set(layers)
        self.tech_widths = tech_widths
        self.vias = dict(tech_vias)
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.block_pins = {}
        self.rules = {}
        # (net, layer, x1, y1, x2, y2, is_path) for regular nets, and the same for special nets
        self.signal = []
        self.supply = []
        self.read()

    def width(self, layer, rule=None):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.tech_widths:
            raise CheckError(f"{self.path}: no width for layer {layer}")
        return round(self.tech_widths[layer] * self.units)

    def read(self):
        if not os.path.isfile(self.path):
            raise CheckError(f"missing {self.path}")
        section = None
        lines = []
        for line in open(self.path):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise CheckError(f"{self.path}: the die is not a rectangle")
                    self.die = tuple(numbers)
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    lines = []
                continue
            if words[:2] == ["END", section]:
                self.section(section, lines)
                section = None
                continue
            lines.append(line.strip())
        if self.units is None or self.die is None:
            raise CheckError(f"{self.path}: no UNITS or DIEAREA")

    def section(self, name, lines):
        if name == "VIAS":
            for text in statements(lines):
                match = re.match(r"-\s+(\S+)(.*)", text)
                if match:
                    body = match.group(2)
                    found = set(re.findall(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", body))
                    metals = {layer for pair in found for layer in pair}
                    metals |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(M\d+)", body))
                    self.vias[match.group(1)] = metals
        elif name == "NONDEFAULTRULES":
            for text in statements(lines):
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    found = re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", text)
                    self.rules[match.group(1)] = {layer: int(width) for layer, width in found}
        elif name == "COMPONENTS":
            for text in statements(lines):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    inst, master, x, y, orient = match.groups()
                    self.components[inst] = (master, int(x), int(y), orient)
        elif name == "PINS":
            for text in statements(lines):
                if "+ SPECIAL" in text:
                    continue
                match = re.match(r"-\s+(\S+).*?\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                 r".*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if not match:
                    continue
                pin, layer, *numbers, orient = match.groups()
                x1, y1, x2, y2, x, y = map(int, numbers)
                if orient != "N":
                    raise CheckError(f"{self.path}: pin {pin} has orientation {orient}")
                self.pins[pin] = (layer, (x + x1, y + y1, x + x2, y + y2))
        elif name == "NETS":
            for text in statements(lines):
                self.net(text.split(), special=False)
        elif name == "SPECIALNETS":
            for text in statements(lines):
                self.net(text.split(), special=True)

    def net(self, tokens, special):
        if tokens[0] != "-":
            raise CheckError(f"{self.path}: unparsed net statement {' '.join(tokens[:6])}")
        name = tokens[1]
        if not special:
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(tokens[:tokens.index("+")] if "+" in tokens else tokens)):
                if self.components.get(inst, ("",))[0] == LANE:
                    self.block_pins[(inst, pin)] = name
        rule = None
        if "NONDEFAULTRULE" in tokens:
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
        target = self.supply if special else self.signal
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(tokens, index + 2, name, rule, special, target)
            elif special and tokens[index] == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                values = [int(value) for value in tokens[index + 4:index + 6] + tokens[index + 8:index + 10]]
                if layer in self.layers:
                    target.append((name, layer, *values, False))
                index += 11
            elif special and tokens[index] == "+" and tokens[index + 1] == "POLYGON" and tokens[index + 2] in self.layers:
                raise CheckError(f"{self.path}: net {name}: polygon on {tokens[index + 2]}")
            else:
                index += 1

    def wiring(self, tokens, index, name, rule, special, target):
        """Read one wiring statement from its first layer name; return the index after it."""
        while True:
            layer = tokens[index]
            index += 1
            taper = False
            width = None
            if special:
                width = int(tokens[index])
                index += 1
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            else:
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    index += 2
                if tokens[index] == "STYLE":
                    index += 2
            if not special:
                width = self.width(layer, None if taper else rule)
            previous = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if len(values) not in (2, 3):
                        raise CheckError(f"{self.path}: net {name}: unparsed point {' '.join(values)}")
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                    point = (x, y, extension)
                    if previous is not None:
                        self.segment(target, name, layer, width, previous, point, special)
                    previous = point
                    index = end + 1
                elif token == "RECT":
                    values = [int(value) for value in tokens[index + 2:index + 6]]
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")" or previous is None:
                        raise CheckError(f"{self.path}: net {name}: unparsed RECT")
                    x, y = previous[0], previous[1]
                    if layer in self.layers:
                        target.append((name, layer, x + values[0], y + values[1], x + values[2], y + values[3], False))
                    index += 7
                elif token == "VIRTUAL":
                    end = tokens.index(")", index)
                    values = tokens[index + 2:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y, None)
                    index = end + 1
                elif token == "MASK":
                    index += 2
                elif token in self.vias:
                    index += 1
                    if index < len(tokens) and tokens[index] in ORIENTS:
                        index += 1
                    # a via followed by more points carries the path to its other metal layer
                    if index < len(tokens) and tokens[index] == "(":
                        others = self.vias[token] - {layer}
                        if len(others) != 1:
                            raise CheckError(f"{self.path}: net {name}: via {token} has no single other layer")
                        layer = others.pop()
                        if not special:
                            width = self.width(layer, None if taper else rule)
                elif token == "NEW":
                    index += 1
                    break
                elif token in ("+", ";"):
                    return index
                else:
                    raise CheckError(f"{self.path}: net {name}: unparsed wiring token {token}")
            else:
                return index

    def segment(self, target, name, layer, width, start, end, special):
        if layer not in self.layers or width == 0:
            return
        if start[0] != end[0] and start[1] != end[1]:
            raise CheckError(f"{self.path}: net {name}: diagonal wire on {layer}")
        half = width // 2
        # regular wires extend half their width past each end, special wires none
        default = 0 if special else half
        first = default if start[2] is None else start[2]
        last = default if end[2] is None else end[2]
        if start[1] == end[1]:
            low, high = (start, end) if start[0] <= end[0] else (end, start)
            extend_low, extend_high = (first, last) if low is start else (last, first)
            box = (low[0] - extend_low, start[1] - half, high[0] + extend_high, start[1] + width - half)
        else:
            low, high = (start, end) if start[1] <= end[1] else (end, start)
            extend_low, extend_high = (first, last) if low is start else (last, first)
            box = (start[0] - half, low[1] - extend_low, start[0] + width - half, high[1] + extend_high)
        target.append((name, layer, *box, True))


# Geometry

def placement_box(component, size):
    """The instance's box in the parent, in the parent's units."""
    master, x, y, orient = component
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def to_parent(point, component, size):
    """Map a point of the block into the parent, for the instance's orientation."""
    master, origin_x, origin_y, orient = component
    x, y = point
    width, height = size
    mapped = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]
    return (origin_x + mapped[0], origin_y + mapped[1])


def to_block(point, component, size):
    """Map a point of the parent into the block, the inverse of to_parent."""
    master, origin_x, origin_y, orient = component
    x, y = point[0] - origin_x, point[1] - origin_y
    width, height = size
    mapped = {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (y, height - x),
        "E": (width - y, x),
        "FW": (y, x),
        "FE": (width - y, height - x),
    }[orient]
    return mapped


def map_box(box, mapping, component, size):
    corners = [mapping((box[0], box[1]), component, size), mapping((box[2], box[3]), component, size)]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def clip(box, window):
    low_x, low_y = max(box[0], window[0]), max(box[1], window[1])
    high_x, high_y = min(box[2], window[2]), min(box[3], window[3])
    if low_x >= high_x or low_y >= high_y:
        return None
    return (low_x, low_y, high_x, high_y)


def wire_length(box):
    return max(box[2] - box[0], box[3] - box[1])


class Grid:
    """Boxes binned on a square grid, to find the ones that overlap a query box."""

    def __init__(self, boxes, step):
        self.step = step
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        for column in range(box[0] // self.step, (box[2] - 1) // self.step + 1):
            for row in range(box[1] // self.step, (box[3] - 1) // self.step + 1):
                yield (column, row)

    def overlaps(self, box):
        for key in self.keys(box):
            for other in self.bins.get(key, ()):
                if clip(box, other):
                    return True
        return False


# Shapes across the boundary

def lane_instances(top):
    lanes = {name: component for name, component in top.components.items() if component[0] == LANE}
    if len(lanes) != LANE_COUNT:
        raise CheckError(f"{top.path}: {len(lanes)} instances of {LANE}, not {LANE_COUNT}")
    for name, component in lanes.items():
        if component[3] not in ORIENTS:
            raise CheckError(f"{top.path}: {name} has orientation {component[3]}")
    return dict(sorted(lanes.items(), key=lambda item: [int(part) if part.isdigit() else part
                                                           for part in re.split(r"(\d+)", item[0])]))


def check_placement(top, lane, lanes, lane_size_lane):
    """Map the lane's pins into every instance: each must touch the top's wire of the net on it."""
    scale = top.units / lane.units
    wanted = set(top.block_pins.values())
    wires = {}
    for net, layer, *box, is_path in top.signal:
        if net in wanted:
            wires.setdefault((net, layer), []).append(box)
    checked = 0
    missed = []
    for name, component in lanes.items():
        placed = (component[0], round(component[1] / scale), round(component[2] / scale), component[3])
        for pin, (layer, box) in lane.pins.items():
            net = top.block_pins.get((name, pin))
            if net is None or not wires.get((net, layer)):
                continue
            mapped = tuple(round(value * scale) for value in map_box(box, to_parent, placed, lane_size_lane))
            checked += 1
            if not any(mapped[0] <= other[2] and other[0] <= mapped[2] and mapped[1] <= other[3] and other[1] <= mapped[3]
                       for other in wires[(net, layer)]):
                missed.append(f"{name}/{pin}")
    if not checked:
        raise CheckError("no lane pin meets a top wire on its layer, so the lanes' placement cannot be checked")
    if missed:
        raise CheckError(f"{len(missed)} of {checked} lane pins, mapped into the top, touch no wire of their net, "
                         f"such as {', '.join(missed[:3])}, so the placement is misread")
    say(f"placement: {checked} lane pins, mapped into {len(lanes)} instances, each touch the top's wire of their net")


def top_wiring_over_lanes(top, lanes, lane_size):
    """Top signal wire length on each layer over each lane, in microns."""
    lengths = {}
    for name, component in lanes.items():
        window = placement_box(component, lane_size)
        lengths[name] = {layer: 0.0 for layer in TOP_LAYERS}
        for net, layer, *box, is_path in top.signal:
            if is_path and layer in TOP_LAYERS:
                inside = clip(box, window)
                if inside:
                    lengths[name][layer] += wire_length(inside) / top.units
    return lengths


def write_shapes(path, shapes, title):
    with open(path, "w") as handle:
        handle.write(f"# {title}\n# generated by scripts/coupling.py\n")
        for layer, box in shapes:
            handle.write(f"{layer} {box[0]} {box[1]} {box[2]} {box[3]}\n")


def shapes_summary(shapes, units):
    counts = {}
    for kind, layer, box in shapes:
        count, length = counts.get((kind, layer), (0, 0.0))
        counts[(kind, layer)] = (count + 1, length + wire_length(box) / units)
    return ", ".join(f"{layer} {kind} {count} shapes {length:,.0f} um"
                     for (kind, layer), (count, length) in sorted(counts.items(), key=lambda item: (item[0][1], item[0][0])))


def top_shapes_for_lane(top, lane, component, lane_size_top):
    """The top's M6 and M7 wires over one lane, in the lane's coordinates.

    The M6 straps over a lane are the lane's own, which its DEF already holds,
    so only the M7 straps are taken from the top's supply wiring.
    """
    window = placement_box(component, lane_size_top)
    scale = lane.units / top.units
    shapes = []
    sources = [("signal", shape) for shape in top.signal] + [("supply", shape) for shape in top.supply]
    for kind, (net, layer, *box, is_path) in sources:
        if layer not in TOP_LAYERS or (kind == "supply" and layer == "M6"):
            continue
        inside = clip(box, window)
        if not inside:
            continue
        mapped = map_box(inside, to_block, component, lane_size_top)
        shapes.append((kind, layer, tuple(round(value * scale) for value in mapped)))
    return shapes


def lane_shapes_for_top(top, lane, lanes, lane_size_lane):
    """Every lane's M4 and M5 wires, signal and supply, in the top's coordinates."""
    scale = top.units / lane.units
    shapes = []
    sources = [("signal", shape) for shape in lane.signal] + [("supply", shape) for shape in lane.supply]
    for name, component in lanes.items():
        placed = (component[0], round(component[1] / scale), round(component[2] / scale), component[3])
        for kind, (net, layer, *box, is_path) in sources:
            if layer not in LANE_LAYERS:
                continue
            mapped = map_box(box, to_parent, placed, lane_size_lane)
            shapes.append((kind, layer, tuple(round(value * scale) for value in mapped)))
    return shapes


# Parasitics

def read_spef_caps(path):
    """Total capacitance of every net, in fF, by name without escapes."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    names = {}
    caps = {}
    unit = None
    in_map = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
            words = line.split()
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif words[0] in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                in_map = False
        elif line.startswith("*D_NET"):
            in_map = False
            words = line.split()
            name = names.get(words[1], words[1]).replace("\\", "")
            caps[name] = float(words[2]) * unit
    if unit is None or not caps:
        raise CheckError(f"{path}: no *C_UNIT or no *D_NET")
    return caps


def compare_caps(level, alone, coupled, facing_nets):
    """Gain of each net's capacitance from the added shapes, in fF."""
    missing = set(alone) ^ set(coupled)
    if missing:
        raise CheckError(f"{level}: the two extractions differ in {len(missing)} nets, such as {sorted(missing)[0]}")
    gains = {name: coupled[name] - alone[name] for name in alone}
    total_alone = sum(alone.values())
    total_gain = sum(gains.values())
    facing = [name for name in facing_nets if name in gains]
    if len(facing) < len(facing_nets):
        raise CheckError(f"{level}: {len(facing_nets) - len(facing)} nets under the added wires are not in the parasitics")
    risen = [name for name in facing if gains[name] > 0]
    largest = max(gains, key=lambda name: gains[name])
    summary = {
        "nets": len(alone),
        "total_alone": total_alone,
        "total_gain": total_gain,
        "facing": len(facing),
        "facing_risen": len(risen),
        "facing_gain": sum(gains[name] for name in facing),
        "largest": largest,
        "largest_alone": alone[largest],
        "largest_gain": gains[largest],
        "elsewhere_gain": sum(gain for name, gain in gains.items() if name not in facing_nets),
    }
    say(f"{level}: total net capacitance {total_alone / 1000:.3f} pF alone, {total_gain:+.1f} fF "
        f"({100 * total_gain / total_alone:+.2f}%) with the added wires")
    say(f"{level}: {len(risen)} of {len(facing)} nets under the added wires gained capacitance, "
        f"{summary['facing_gain']:+.1f} fF together; the other nets {summary['elsewhere_gain']:+.1f} fF")
    say(f"{level}: largest gain {gains[largest]:+.2f} fF on {largest} "
        f"({alone[largest]:.2f} to {coupled[largest]:.2f} fF, {100 * gains[largest] / alone[largest]:+.1f}%)")
    if total_gain <= 0 or not risen:
        raise CheckError(f"{level}: the added wires raised no net's capacitance, so the coupling was not counted")
    if 2 * len(risen) < len(facing):
        raise CheckError(f"{level}: only {len(risen)} of {len(facing)} nets under the added wires gained capacitance")
    return summary


# Tool runs

def run(command, env, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{' '.join(command[:2])} timed out after {timeout} s, see {log}")
    return result.returncode


def config_of(level, args):
    """The settings and constraints name of a level: its own, or a grade's."""
    return args.lane_config if level == LANE else args.top_config


def extract(level, def_path, shapes, spef, args, env):
    log = spef.replace(".spef", ".log")
    env = dict(env, COUPLING_LEVEL=level, COUPLING_DEF=def_path, COUPLING_SPEF=spef, COUPLING_SHAPES=shapes or "",
               COUPLING_SETTINGS=config_of(level, args))
    say(f"{level}: extracting {'with' if shapes else 'without'} the added wires")
    code = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                "scripts/coupling_extract.tcl"], env, log, args.timeout)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("coupling:"):
            say(f"{level}: {line[len('coupling: '):]}")
    if code or not os.path.isfile(spef) or "coupling: extracted" not in text:
        raise CheckError(f"{level}: extraction failed (exit {code}), see {log}")


TIMING_LINE = re.compile(r"^coupling: worst (setup|hold) (-?[\d.]+) ps, (\S+) to (\S+), (\d+) endpoints$", re.M)


def time_level(level, netlist, spefs, args, env):
    """Time every mode and corner with each set of parasitics, four sessions at a time."""
    sessions = []
    for variant, spef in spefs.items():
        for mode in MODES:
            for corner in CORNERS:
                stem = os.path.join(args.work, "timing", f"{level}_{variant}_{mode}_{corner.lower()}")
                sessions.append((variant, mode, corner, spef, stem))
    os.makedirs(os.path.join(args.work, "timing"), exist_ok=True)
    results = {}
    pending = list(sessions)
    running = []
    while pending or running:
        while pending and len(running) < args.threads:
            variant, mode, corner, spef, stem = pending.pop(0)
            session_env = dict(env, COUPLING_LEVEL=level, COUPLING_MODE=mode, COUPLING_CORNER=corner,
                               COUPLING_SETTINGS=config_of(level, args),
                               COUPLING_SDC_DIR=os.path.join("constraints", config_of(level, args)),
                               COUPLING_NETLIST=netlist, COUPLING_SPEF=spef, COUPLING_OUT=stem,
                               COUPLING_EXTRA_SDC=args.extra_sdc or "")
            handle = open(stem + ".log", "w")
            process = subprocess.Popen(["sta", "-no_init", "-exit", "-threads", "1", "scripts/coupling_timing.tcl"],
                                       cwd=ROOT, env=session_env, stdout=handle, stderr=subprocess.STDOUT)
            running.append((process, handle, time.time(), (variant, mode, corner, stem)))
        time.sleep(2)
        for entry in list(running):
            process, handle, began, (variant, mode, corner, stem) = entry
            if process.poll() is None and time.time() - began < args.timeout:
                continue
            if process.poll() is None:
                process.kill()
                process.wait()
                raise CheckError(f"{level} {variant} {mode} {corner}: timed out after {args.timeout} s, see {stem}.log")
            handle.close()
            running.remove(entry)
            text = open(stem + ".log").read()
            found = {match.group(1): match.groups()[1:] for match in TIMING_LINE.finditer(text)}
            if process.returncode or set(found) != set(CHECKS):
                for process_left, handle_left, _, _ in running:
                    process_left.kill()
                    process_left.wait()
                    handle_left.close()
                failure = re.search(r"^coupling: FAIL: .*$", text, re.M)
                raise CheckError(f"{level} {variant} {mode} {corner}: timing failed (exit {process.returncode}"
                                 f"{', ' + failure.group(0) if failure else ''}), see {stem}.log")
            references = re.findall(r"^coupling: port budgets of (\S+) count from (\S+)$", text, re.M)
            for check, (slack, start, end, count) in found.items():
                results[(variant, mode, corner, check)] = {
                    "slack": float(slack), "start": start, "end": end, "endpoints": int(count),
                    "listing": f"{stem}.{check}.txt",
                    "references": [f"{clock} {pin}" for clock, pin in references]}
            say(f"{level} {variant} {mode} {corner}: setup {float(found['setup'][0]):+.2f} ps, "
                f"hold {float(found['hold'][0]):+.2f} ps ({time.time() - began:.0f} s)")
    return results


def endpoint_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split(maxsplit=1)
        if len(words) != 2:
            raise CheckError(f"{path}: unparsed line {line.strip()}")
        slacks[words[1].strip()] = float(words[0])
    if not slacks:
        raise CheckError(f"{path}: no endpoint")
    return slacks


def compare_timing(level, results):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                before = results[("alone", mode, corner, check)]
                after = results[("coupled", mode, corner, check)]
                slacks_before = endpoint_slacks(before["listing"])
                slacks_after = endpoint_slacks(after["listing"])
                common = set(slacks_before) & set(slacks_after)
                if not common:
                    raise CheckError(f"{level} {mode} {corner} {check}: no endpoint is timed in both runs")
                loss_endpoint = min(common, key=lambda name: slacks_after[name] - slacks_before[name])
                row = {
                    "level": level, "mode": mode, "corner": corner, "check": check,
                    "before": before["slack"], "after": after["slack"],
                    "delta": after["slack"] - before["slack"],
                    "worst_loss": slacks_after[loss_endpoint] - slacks_before[loss_endpoint],
                    "loss_endpoint": loss_endpoint,
                    "start_before": before["start"], "end_before": before["end"],
                    "start": after["start"], "end": after["end"],
                    "same_path": (before["start"], before["end"]) == (after["start"], after["end"]),
                    "endpoints": (len(slacks_before), len(slacks_after)),
                    "references": (before["references"], after["references"]),
                }
                # Port budgets count from the register nearest the mean clock arrival, which the added load can
                # change, and with it the endpoints that are timed; both worst slacks are then kept, and the
                # difference is reported
                if len(common) != len(slacks_before) or len(common) != len(slacks_after):
                    say(f"{level} {mode} {corner} {check}: note: {len(slacks_before)} endpoints timed alone and "
                        f"{len(slacks_after)} with the added wires, {len(common)} in both; port budgets count from "
                        f"{'; '.join(before['references']) or 'no register'} alone and from "
                        f"{'; '.join(after['references']) or 'no register'} with the added wires")
                rows.append(row)
    return rows


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", default="build/lane/17_final.def")
    parser.add_argument("--top-def", default="build/top/17_final.def")
    parser.add_argument("--lane-netlist", help="default: the lane DEF's stem with .v")
    parser.add_argument("--top-netlist", help="default: the top DEF's stem with .v")
    parser.add_argument("--lane-views", default="build/lane/routed_views", help="lane abstract and timing views")
    parser.add_argument("--work", default="build/coupling")
    parser.add_argument("--levels", default="lane,top", help="levels to extract and time: lane, top or both")
    parser.add_argument("--extra-sdc", help="constraints read after each level's own, for a test case")
    parser.add_argument("--rules", help="extraction rules in place of the kit's, such as the kit update's")
    parser.add_argument("--lane-config", default=LANE,
                        help="the lane's settings and constraints, flow/settings/NAME.tcl and constraints/NAME/, "
                             "such as a grade's")
    parser.add_argument("--top-config", default=TOP, help="the same for the top")
    parser.add_argument("--period", help="the functional sclk period in ns that both levels' constraints must give")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool session")
    args = parser.parse_args()
    os.chdir(ROOT)
    levels = [level.strip() for level in args.levels.split(",") if level.strip()]
    if not levels or set(levels) - {"lane", "top"}:
        parser.error("--levels takes lane, top or lane,top")
    try:
        return check(args, levels)
    except CheckError as error:
        print(f"coupling: FAIL: {error}", flush=True)
        print("coupling: FAIL", flush=True)
        return 1


def check(args, levels):
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    tech_lef = os.path.join(flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    rules = args.rules or os.path.join(flow_home, "platforms/asap7/rcx_patterns.rules")
    lane_netlist = args.lane_netlist or os.path.splitext(args.lane_def)[0] + ".v"
    top_netlist = args.top_netlist or os.path.splitext(args.top_def)[0] + ".v"
    abstract = os.path.join(args.lane_views, f"{LANE}.lef")
    configs = {LANE: args.lane_config, TOP: args.top_config}
    needed = [tech_lef, rules, args.lane_def, args.top_def, abstract]
    for level, config in configs.items():
        needed.append(os.path.join("flow/settings", f"{config}.tcl"))
        needed += [os.path.join("constraints", config, f"{mode}{kind}.sdc") for mode in MODES for kind in ("", "_case")]
    if "lane" in levels:
        needed.append(lane_netlist)
    if "top" in levels:
        needed += [top_netlist] + [os.path.join(args.lane_views, f"{LANE}_{corner.lower()}.lib") for corner in CORNERS]
    if args.extra_sdc:
        needed.append(args.extra_sdc)
    for path in needed:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    for folder in ("shapes", "spef", "timing"):
        os.makedirs(os.path.join(args.work, folder), exist_ok=True)
    widths, vias = read_tech(tech_lef)

    # Read both layouts
    say(f"reading {args.top_def}")
    top = Layout(args.top_def, TOP_LAYERS + LANE_LAYERS, widths, vias)
    say(f"reading {args.lane_def}")
    lane = Layout(args.lane_def, LANE_LAYERS + TOP_LAYERS, widths, vias)
    size_um = read_lef_size(abstract, LANE)
    lane_size_lane = (round(size_um[0] * lane.units), round(size_um[1] * lane.units))
    lane_size_top = (round(size_um[0] * top.units), round(size_um[1] * top.units))
    if lane.die != (0, 0, *lane_size_lane):
        raise CheckError(f"{args.lane_def}: die {lane.die} is not the abstract's {size_um[0]} x {size_um[1]} um at the origin")
    if any(shape[1] in TOP_LAYERS for shape in lane.signal):
        raise CheckError(f"{args.lane_def}: the lane routes signals on {'/'.join(TOP_LAYERS)}")
    lanes = lane_instances(top)
    check_placement(top, lane, lanes, lane_size_lane)

    # Find the lane under the most top wiring
    lengths = top_wiring_over_lanes(top, lanes, lane_size_top)
    say("top signal wiring over each lane:")
    for name, component in lanes.items():
        per_layer = ", ".join(f"{layer} {lengths[name][layer]:7.1f} um" for layer in TOP_LAYERS)
        print(f"coupling:   {name:8s} {component[3]:2s} at ({component[1] / top.units:.3f}, "
              f"{component[2] / top.units:.3f}): {per_layer}, together {sum(lengths[name].values()):7.1f} um",
              flush=True)
    densest = max(lanes, key=lambda name: (sum(lengths[name].values()), lengths[name][TOP_LAYERS[0]]))
    if sum(lengths[densest].values()) == 0:
        raise CheckError(f"no top signal wire on {'/'.join(TOP_LAYERS)} lies over any lane, so nothing is added")
    say(f"densest: {densest} ({lanes[densest][3]}), {sum(lengths[densest].values()):.1f} um of top signal wiring over it")

    # Bring the top's wires over that lane into the lane
    lane_added = top_shapes_for_lane(top, lane, lanes[densest], lane_size_top)
    if not any(kind == "signal" for kind, layer, box in lane_added):
        raise CheckError(f"no top signal shape over {densest}, so nothing is added")
    lane_shapes = os.path.join(args.work, "shapes", "lane_from_top.txt")
    write_shapes(lane_shapes, [(layer, box) for kind, layer, box in lane_added],
                 f"top wires over {densest} ({lanes[densest][3]}) from {args.top_def}, in {LANE} coordinates")
    say(f"{LANE}: adding {shapes_summary(lane_added, lane.units)}")

    # Bring every lane's M4 and M5 wires into the top
    top_added = lane_shapes_for_top(top, lane, lanes, lane_size_lane)
    if not any(kind == "signal" for kind, layer, box in top_added):
        raise CheckError(f"no lane signal shape on {'/'.join(LANE_LAYERS)} in {args.lane_def}, so nothing is added")
    top_shapes = os.path.join(args.work, "shapes", "top_from_lanes.txt")
    write_shapes(top_shapes, [(layer, box) for kind, layer, box in top_added],
                 f"{'/'.join(LANE_LAYERS)} wires of {len(lanes)} lanes from {args.lane_def}, in {TOP} coordinates")
    say(f"{TOP}: adding {shapes_summary(top_added, top.units)}")

    env = dict(os.environ, LANE_VIEW_DIR=args.lane_views, COUPLING_RULES=rules, COUPLING_PERIOD=args.period or "")
    plans = {
        "lane": (LANE, lane, args.lane_def, lane_netlist, lane_shapes, lane_added),
        "top": (TOP, top, args.top_def, top_netlist, top_shapes, top_added),
    }
    capacitance = {}
    rows = []
    for key in levels:
        level, layout, def_path, netlist, shapes, added = plans[key]

        # Extract alone and with the added wires
        spefs = {variant: os.path.join(args.work, "spef", f"{level}_{variant}.spef") for variant in ("alone", "coupled")}
        extract(level, def_path, None, spefs["alone"], args, env)
        extract(level, def_path, shapes, spefs["coupled"], args, env)

        # Check that the nets under the added wires gained capacitance
        own_layer, other_layer = FACING[level]
        grid = Grid([box for kind, layer, box in added if layer == other_layer], 2 * layout.units)
        facing = {net.replace("\\", "") for net, layer, *box, is_path in layout.signal
                  if layer == own_layer and grid.overlaps(tuple(box))}
        if not facing:
            raise CheckError(f"{level}: no {own_layer} signal wire lies under or over an added {other_layer} shape")
        capacitance[level] = compare_caps(level, read_spef_caps(spefs["alone"]), read_spef_caps(spefs["coupled"]), facing)

        # Time both modes at both corners with each set of parasitics
        say(f"{level}: timing {len(MODES)} modes at {len(CORNERS)} corners with each set of parasitics, "
            f"{args.threads} sessions at a time")
        rows += compare_timing(level, time_level(level, netlist, spefs, args, env))

    return report(args, levels, densest, lanes, lengths, lane_added, top_added, lane, top, capacitance, rows)


def report(args, levels, densest, lanes, lengths, lane_added, top_added, lane, top, capacitance, rows):
    lines = ["Coupling across the lane boundary, generated by scripts/coupling.py",
             f"top DEF {args.top_def}, lane DEF {args.lane_def}, lane views {args.lane_views}"
             + (f", extra constraints {args.extra_sdc}" if args.extra_sdc else "")
             + (f", settings and constraints of {args.lane_config} and {args.top_config}"
                if (args.lane_config, args.top_config) != (LANE, TOP) else "")
             + (f", sclk at {args.period} ns" if args.period else ""), ""]
    lines.append("top signal wiring over each lane (um)")
    lines.append(f"{'lane':8s} {'orient':6s} " + " ".join(f"{layer:>8s}" for layer in TOP_LAYERS) + f" {'together':>9s}")
    for name in lanes:
        lines.append(f"{name:8s} {lanes[name][3]:6s} " + " ".join(f"{lengths[name][layer]:8.1f}" for layer in TOP_LAYERS)
                     + f" {sum(lengths[name].values()):9.1f}" + ("  densest" if name == densest else ""))
    lines += ["", f"added to {LANE}: {shapes_summary(lane_added, lane.units)}",
              f"added to {TOP}: {shapes_summary(top_added, top.units)}", ""]
    for level, summary in capacitance.items():
        lines.append(f"{level}: {summary['nets']} nets, {summary['total_alone'] / 1000:.3f} pF alone, "
                     f"{summary['total_gain']:+.1f} fF with the added wires; {summary['facing_risen']} of "
                     f"{summary['facing']} nets under them gained {summary['facing_gain']:+.1f} fF; largest "
                     f"{summary['largest_gain']:+.2f} fF on {summary['largest']} ({summary['largest_alone']:.2f} fF alone)")
    lines += ["", "slack in ps; loss is the largest drop of any endpoint's slack",
              f"{'level':10s} {'mode':5s} {'corner':6s} {'check':5s} {'before':>8s} {'after':>8s} {'delta':>7s} "
              f"{'loss':>7s}  worst path with the added wires"]
    negative = []
    for row in rows:
        path = f"{row['start']} to {row['end']}" + ("" if row["same_path"] else
                                                     f" (alone: {row['start_before']} to {row['end_before']})")
        if row["endpoints"][0] != row["endpoints"][1]:
            path += f" [endpoints timed: {row['endpoints'][0]} alone, {row['endpoints'][1]} with the added wires]"
        lines.append(f"{row['level']:10s} {row['mode']:5s} {row['corner']:6s} {row['check']:5s} {row['before']:8.2f} "
                     f"{row['after']:8.2f} {row['delta']:+7.2f} {row['worst_loss']:+7.2f}  {path}")
        if row["after"] < 0:
            negative.append(row)
    lines += ["", "endpoint with the largest loss of slack"]
    for row in rows:
        lines.append(f"{row['level']:10s} {row['mode']:5s} {row['corner']:6s} {row['check']:5s} "
                     f"{row['worst_loss']:+7.2f}  {row['loss_endpoint']}")
    summary_path = os.path.join(args.work, "summary.txt")
    with open(summary_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"coupling: {line}" if line else "coupling:" for line in lines), flush=True)
    say(f"summary in {summary_path}")
    for row in negative:
        print(f"coupling: FAIL: {row['level']} {row['mode']} {row['corner']} {row['check']} slack {row['after']:.2f} ps "
              f"with the added wires, {row['start']} to {row['end']}", flush=True)
    if negative:
        print(f"coupling: FAIL, {len(negative)} of {len(rows)} slacks negative with the added wires", flush=True)
        return 1
    print(f"coupling: pass, {len(rows)} slacks of {' and '.join(levels)} non-negative with the added wires", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
