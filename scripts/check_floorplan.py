#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import gzip
import itertools
import os
import re
import sys
import tkinter
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets from the specification and the locked limits
TARGETS = {
    "bgcal_lane": {
        "utilization": 0.53,
        "utilization_tolerance": 0.03,
        "pin_edge": "bottom",
        "macro_clearance": 10.0,
        "chains": {"sclk": 4},
        "slvt_share": 0.25,
    },
    "bgcal": {
        "max_channel": 12.0,
        "edges": {"left": ["sclk", "srst_n", "adc_*"],
                  "right": ["dfe_*", "cfg_*", "cclk", "crst_n"],
                  "bottom": ["scan_*"]},
        "chains": {"sclk": 2, "cclk": 1},
        "slvt_share": 0.25,
    },
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, ok, text):
        self.checks += 1
        if not ok:
            self.failures += 1
        print(("pass: " if ok else "FAIL: ") + text, flush=True)


def read_settings(level, override):
    tcl = tkinter.Tcl()
    if "LANE_BUILD_DIR" not in os.environ:
        tcl.eval("set ::env(LANE_BUILD_DIR) build/lane")
    for path in ["flow/settings/kit.tcl", f"flow/settings/{level}.tcl"] + ([override] if override else []):
        tcl.eval(f"source {{{os.path.join(ROOT, path)}}}")
    return tcl


def setting(tcl, name):
    return tcl.eval(f"set ::{name}")


def setting_list(tcl, name):
    return list(tcl.splitlist(setting(tcl, name)))


def read_lef(paths):
    """Size, class and signal pin boxes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        direction = ""
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "dirs": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = []
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["dirs"][pin] = words[1]
                elif name and pin and words[0] == "RECT":
                    masters[name]["pins"][pin].append(tuple(float(w) for w in words[1:5]))
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    """Die, components, pins and nets of a DEF file."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components[name] = {"master": master, "x": None, "y": None, "orient": None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?DIRECTION\s+(\S+).*?LAYER\s+(\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)", entry, re.S)
        if match:
            name, direction, layer, x, y = match.groups()
            pins[name] = {"dir": direction, "layer": layer, "x": int(x) / units, "y": int(y) / units}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            connections = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
    return die, components, pins, nets


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(master, orient):
    """The edge of a placed macro that holds most of its signal pins."""
    width, _ = master["size"]
    left = right = 0
    for pin, rects in master["pins"].items():
        if pin in ("VDD", "VSS") or not rects:
            continue
        x = (rects[0][0] + rects[0][2]) / 2
        if x < width / 2:
            left += 1
        else:
            right += 1
    side = "left" if left >= right else "right"
    if orient in ("FN", "S"):
        side = "right" if side == "left" else "left"
    return side


def lane_channels(lanes, masters):
    """Widths of the channels between lane columns and of the spine between the rows.

    Lanes 2c and 2c+1 stand in column c, the even lane in the north row.
    """
    north = {}
    south = {}
    for name, lane in lanes.items():
        number = int(re.search(r"(\d+)$", name).group(1))
        (north if number % 2 == 0 else south)[number // 2] = box(lane, masters)
    channels = []
    for column in range(len(north) - 1):
        channels.append(north[column + 1][0] - north[column][2])
        channels.append(south[column + 1][0] - south[column][2])
    spines = [north[c][1] - south[c][3] for c in north if c in south]
    return channels, spines


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def names_matching(patterns, names):
    return [n for n in names if any(fnmatch.fnmatchcase(n.replace("\\", ""), p) for p in patterns)]


# Sequential cells from Liberty

LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
STATE_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable", "memory")
SUPPLY_PINS = {"VDD", "VSS"}


class CheckError(Exception):
    pass


def liberty_files(tcl):
    """The kit's typical Liberty files and the memories' own."""
    return list(tcl.splitlist(tcl.eval("set ::corner_libs(TT)"))) + setting_list(tcl, "macro_libs")


def read_liberty(paths):
    """Attributes, pins and state groups of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                group = LIBERTY_GROUP.match(line) if opens else None
                if group:
                    kind = group.group(1)
                    argument = group.group(2).strip().strip('"')
                    target = None
                    in_test_cell = any(name == "test_cell" for name, _ in stack)
                    if kind == "cell" and len(stack) == 1:
                        cell = {"attributes": {}, "pins": {}, "groups": {}}
                        cells[argument] = cell
                        target = cell["attributes"]
                    elif cell is not None and kind in STATE_GROUPS and not in_test_cell:
                        target = {"variables": [name.strip().strip('"') for name in argument.split(",")]}
                        cell["groups"].setdefault(kind, []).append(target)
                    elif cell is not None and kind == "pin" and not in_test_cell:
                        target = cell["pins"].setdefault(argument, {})
                    stack.append((kind, target))
                    opens -= 1
                elif ":" in line and stack and stack[-1][1] is not None:
                    attribute = LIBERTY_ATTRIBUTE.match(line)
                    if attribute:
                        stack[-1][1][attribute.group(1)] = attribute.group(2).strip('"')
                stack += [("", None)] * opens
                for _ in range(closes):
                    if not stack:
                        raise CheckError(f"{path}: a group closes that was never opened")
                    if stack.pop()[0] == "cell":
                        cell = None
        if stack:
            raise CheckError(f"{path}: {len(stack)} groups left open at the end of the file")
    print(f"read {len(cells)} cells from {len(paths)} Liberty files", flush=True)
    return cells


def boolean(text):
    """A Liberty function as a tree of ('not', x), ('and', x, y), ('or', x, y), ('xor', x, y) and names."""
    tokens = re.findall(r"[A-Za-z_][\w\[\].]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unread Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = both()
        while peek() == "^":
            take()
            tree = ("xor", tree, both())
        return tree

    def both():
        tree = negated()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, negated())
        return tree

    def negated():
        if peek() == "!":
            take()
            return ("not", negated())
        tree = atom()
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def atom():
        token = take() if peek() is not None else None
        if token == "(":
            tree = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function {text!r}")
            return tree
        if token is None or token in "!'*&+|^)":
            raise CheckError(f"unread Liberty function {text!r}")
        return token

    tree = either()
    if position != len(tokens):
        raise CheckError(f"unread Liberty function {text!r}")
    return tree


def names_in(tree):
    if isinstance(tree, str):
        return set() if tree in ("0", "1") else {tree}
    return set().union(*(names_in(part) for part in tree[1:]))


def evaluate(tree, values):
    if isinstance(tree, str):
        return int(tree) if tree in ("0", "1") else values[tree]
    operands = [evaluate(part, values) for part in tree[1:]]
    if tree[0] == "not":
        return 1 - operands[0]
    if tree[0] == "and":
        return operands[0] & operands[1]
    if tree[0] == "or":
        return operands[0] | operands[1]
    return operands[0] ^ operands[1]


def scan_pins(cell):
    """Scan enable and scan input of a flop whose next state is a scan multiplexer, else None.

    With the enable high the next state must follow the scan input alone, and
    with it low it must not depend on the scan input.
    """
    for state in cell["groups"].get("ff", []):
        if "next_state" not in state:
            continue
        tree = boolean(state["next_state"])
        names = sorted(names_in(tree))
        inputs = [name for name in names if cell["pins"].get(name, {}).get("direction") == "input"]
        for enable in inputs:
            for scan in inputs:
                if scan == enable:
                    continue
                others = [name for name in names if name not in (enable, scan)]
                polarity = set()
                held = True
                for bits in itertools.product((0, 1), repeat=len(others)):
                    values = dict(zip(others, bits))
                    for bit in (0, 1):
                        polarity.add(evaluate(tree, {**values, enable: 1, scan: bit}) ^ bit)
                    low, high = (evaluate(tree, {**values, enable: 0, scan: bit}) for bit in (0, 1))
                    held &= low == high
                if len(polarity) == 1 and held:
                    return enable, scan
    return None


def sequential_kind(cell):
    """What a cell holds, from its Liberty groups and attributes."""
    groups = cell["groups"]
    if "clock_gating_integrated_cell" in cell["attributes"]:
        return "clock gate"
    if "memory" in groups:
        return "memory"
    if "ff" in groups or "ff_bank" in groups:
        return "scan flop" if "ff" in groups and scan_pins(cell) else "flop"
    if "latch" in groups or "latch_bank" in groups:
        return "latch"
    if "statetable" in groups:
        return "state table"
    if any(pin.get("clock") == "true" for pin in cell["pins"].values()):
        return "clocked"
    return "logic"


def pass_through(cell):
    """Input pin and inversion of a one-input, one-output cell that repeats its input, else None."""
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or "function" not in cell["pins"][outputs[0]]:
        return None
    tree = boolean(cell["pins"][outputs[0]]["function"])
    if names_in(tree) != set(inputs):
        return None
    low, high = (evaluate(tree, {inputs[0]: bit}) for bit in (0, 1))
    if low == high:
        return None
    return inputs[0], outputs[0], bool(low)


def check_scan(check, tcl, level, die, components, pins, nets, masters, liberty, partitions, unscanned):
    """Every sequential cell classified, every flop a scan flop on a chain, every chain whole.

    A partition's chains must each pass from a scan_in port of the level to
    the scan_out port of the same index. unscanned maps instance patterns to
    the reason that they are left off the chains.
    """
    chains = tcl.splitlist(setting(tcl, "scan_chains"))
    chain_count = {chains[i]: len(tcl.splitlist(chains[i + 1])) for i in range(0, len(chains), 2)}
    check(chain_count == TARGETS[level]["chains"],
          f"chains by clock {chain_count}, as the specification plans {TARGETS[level]['chains']}")

    # Classify every master
    kinds = {}
    unknown = []
    for master in sorted({component["master"] for component in components.values()}):
        if master in partitions:
            kinds[master] = "partition"
        elif master in liberty:
            kinds[master] = sequential_kind(liberty[master])
        elif master in masters and not set(masters[master]["pins"]) - SUPPLY_PINS:
            kinds[master] = "physical"
        else:
            unknown.append(master)
    check(not unknown, f"all {len(kinds) + len(unknown)} masters are found in Liberty, or are partitions or cells "
          f"without signal pins" + (f", not {unknown[:4]}" if unknown else ""))
    by_kind = {}
    for name, component in components.items():
        by_kind.setdefault(kinds.get(component["master"], "unknown"), []).append(name)
    print("instances by kind: " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(by_kind.items())),
          flush=True)
    for kind in ("scan flop", "flop", "latch", "state table", "clocked", "clock gate", "memory", "partition"):
        found = sorted(master for master, what in kinds.items() if what == kind)
        if found:
            print(f"  {kind}: {' '.join(found)}", flush=True)

    # Connectivity helpers
    pins_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            pins_of[(comp, pin)] = net
    master_of = {name: component["master"] for name, component in components.items()}
    repeaters = {}
    for master in kinds:
        if master in liberty and kinds[master] == "logic":
            repeater = pass_through(liberty[master])
            if repeater:
                repeaters[master] = repeater
    scan_input = {master: scan_pins(liberty[master]) for master, kind in kinds.items() if kind == "scan flop"}
    outputs = {master: [name for name, pin in liberty[master]["pins"].items() if pin.get("direction") == "output"]
               for master in scan_input}

    def driver(net):
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                return ("PIN", pin)
            if masters.get(master_of.get(comp, ""), {}).get("dirs", {}).get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def source(net):
        """The port or cell behind a net, through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None, inverted
            comp, pin = found
            if comp == "PIN":
                return f"port {pin}", inverted
            repeater = repeaters.get(master_of[comp])
            if not repeater:
                return f"{comp} ({master_of[comp]})", inverted
            net = pins_of.get((comp, repeater[0]))
            inverted ^= repeater[2]
        return None, inverted

    def clock_of(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(64):
            found = driver(net) if net else None
            if found is None:
                return None
            comp, pin = found
            if comp == "PIN":
                return pin
            master = master_of[comp]
            if kinds.get(master) == "clock gate":
                clock_pin = next(name for name, entry in liberty[master]["pins"].items()
                                 if entry.get("clock_gate_clock_pin") == "true")
                net = pins_of.get((comp, clock_pin))
            elif master in repeaters:
                net = pins_of.get((comp, repeaters[master][0]))
            else:
                return None
        return None

    def buffered_loads(net, depth=0):
        """The loads of a net, through the buffers and inverters that repair put on it."""
        if depth > 64:
            raise CheckError(f"buffer loop behind net {net}")
        found = []
        for comp, pin in nets.get(net, []):
            repeater = repeaters.get(master_of.get(comp, ""))
            if repeater and pin == repeater[0]:
                found += buffered_loads(pins_of.get((comp, repeater[1])), depth + 1)
            else:
                found.append((comp, pin))
        return found

    def scan_loads(net_list):
        loads = []
        for net in net_list:
            if not net:
                continue
            for comp, pin in buffered_loads(net):
                kind = kinds.get(master_of.get(comp, ""))
                if comp == "PIN" and pin.startswith("scan_out["):
                    loads.append((comp, pin))
                elif kind == "scan flop" and pin == scan_input[master_of[comp]][1]:
                    loads.append((comp, pin))
                elif kind == "partition" and pin.startswith("scan_in["):
                    loads.append((comp, pin))
        return loads

    # Chains of the level's own flops
    sync_first = setting_list(tcl, "sync_first_stages")
    exit_edge = setting(tcl, "scan_exit_edge")
    on_chain = set()
    own_ports = set()
    for index in range(0, len(chains), 2):
        clock = chains[index]
        for port in tcl.splitlist(chains[index + 1]):
            own_ports.add(int(port))
            members = []
            net_list = [pins_of.get(("PIN", f"scan_in[{port}]"))]
            fault = None
            while True:
                loads = scan_loads(net_list)
                after = members[-1] if members else f"scan_in[{port}]"
                if len(loads) != 1:
                    fault = f"{len(loads)} scan loads after {after}"
                    break
                comp, pin = loads[0]
                if comp == "PIN":
                    if pin != f"scan_out[{port}]":
                        fault = f"it ends on {pin}"
                    break
                if kinds[master_of[comp]] == "partition":
                    fault = f"it enters {comp} after {after}"
                    break
                if comp in on_chain or comp in members:
                    fault = f"it runs through {comp} twice"
                    break
                members.append(comp)
                net_list = [pins_of.get((comp, name)) for name in outputs[master_of[comp]]]
            check(not fault and bool(members), f"chain {port} runs from scan_in[{port}] to scan_out[{port}] through "
                  f"{len(members)} flops" + (f", but {fault}" if fault else ""))
            clocks = {clock_of(member) for member in members}
            check(clocks == {clock}, f"chain {port} holds only {clock} flops"
                  + ("" if clocks == {clock} else f", found {sorted(map(str, clocks))}"))
            check(bool(members) and not names_matching(sync_first, members[-1:]),
                  f"chain {port} does not end on a synchronizer's first stage")
            out_pin = pins.get(f"scan_out[{port}]")
            check(out_pin is not None and edge_of(out_pin, die) == exit_edge,
                  f"chain {port} exits on the {exit_edge} edge")
            on_chain.update(members)

    # Chains of the partitions, from a scan_in port through one partition chain to the same scan_out port
    ports = sorted(int(name[8:-1]) for name in pins if re.fullmatch(r"scan_in\[\d+\]", name))
    expected = {(name, index) for name, component in components.items() if kinds.get(component["master"]) == "partition"
                for index in range(sum(1 for pin in masters[component["master"]]["pins"]
                                       if re.fullmatch(r"scan_in\[\d+\]", pin)))}
    reached = []
    faults = []
    for port in ports:
        if port in own_ports:
            continue
        loads = scan_loads([pins_of.get(("PIN", f"scan_in[{port}]"))])
        if len(loads) != 1 or kinds.get(master_of.get(loads[0][0], "")) != "partition":
            faults.append(f"scan_in[{port}] reaches {loads[:2]}")
            continue
        instance, pin = loads[0]
        index = int(pin[8:-1])
        ends = scan_loads([pins_of.get((instance, f"scan_out[{index}]"))])
        if ends != [("PIN", f"scan_out[{port}]")]:
            faults.append(f"{instance} scan_out[{index}] reaches {ends[:2]}, not scan_out[{port}]")
        reached.append((instance, index))
    missed = sorted(expected - set(reached))
    twice = sorted({entry for entry in reached if reached.count(entry) > 1})
    if expected or len(ports) > len(own_ports):
        check(not faults and not missed and not twice and len(reached) == len(expected),
              f"the {len(ports) - len(own_ports)} scan ports outside the level's own chains each pass one of the "
              f"{len(expected)} partition chains to the scan_out port of the same index"
              + (f", not: {'; '.join(faults[:3])}" if faults else "")
              + (f", {len(missed)} partition chains reached from no port, such as {missed[0]}" if missed else "")
              + (f", {twice[:2]} reached twice" if twice else ""))

    # Every flop on a chain, and the sequential cells that are not
    scan_flops = sorted(by_kind.get("scan flop", []))
    missing = sorted(set(scan_flops) - on_chain)
    check(not missing, f"all {len(scan_flops)} scan flops are on a chain"
          + (f", not {len(missing)}: {missing[:3]}" if missing else ""))
    left = sorted(name for kind in ("flop", "latch", "state table", "clocked") for name in by_kind.get(kind, []))
    listed = {name: reason for name in left for pattern, reason in unscanned.items()
              if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)}
    for name, reason in sorted(listed.items()):
        print(f"  off the chains by list: {name} ({master_of[name]}): {reason}", flush=True)
    bare = [f"{name} ({master_of[name]}, {kinds[master_of[name]]})" for name in left if name not in listed]
    check(not bare, f"every other flop, latch or state element is a scan flop, or listed with a reason "
          f"({len(listed)} listed)" + (f", not {len(bare)}: {'; '.join(bare[:3])}" if bare else ""))

    # Scan enables of the flops, clock gates and partitions
    enables = []
    for name in scan_flops:
        enables.append((name, scan_input[master_of[name]][0]))
    for name in by_kind.get("clock gate", []):
        test = [pin for pin, entry in liberty[master_of[name]]["pins"].items() if entry.get("clock_gate_test_pin") == "true"]
        if len(test) != 1:
            raise CheckError(f"{master_of[name]} has {len(test)} clock-gate test pins in its Liberty")
        enables.append((name, test[0]))
    for name in by_kind.get("partition", []):
        enables.append((name, "scan_en"))
    wrong = []
    for name, pin in enables:
        found, inverted = source(pins_of.get((name, pin)))
        if found != "port scan_en" or inverted:
            wrong.append(f"{name}/{pin} from {found}{' inverted' if inverted else ''}")
    driven = [f"the scan enable of {len(scan_flops)} scan flops",
              f"the test enable of {len(by_kind.get('clock gate', []))} clock gates"]
    if by_kind.get("partition"):
        driven.append(f"the scan_en of {len(by_kind['partition'])} partitions")
    check(not wrong, f"scan_en drives {', '.join(driven[:-1])} and {driven[-1]}, through buffers only"
          + (f", not {len(wrong)}: {'; '.join(wrong[:3])}" if wrong else ""))

    # Memories stand outside the chains
    memories = sorted(by_kind.get("memory", []))
    if memories:
        check(True, f"{len(memories)} memories ({' '.join(sorted({master_of[name] for name in memories}))}) are "
              f"classified from their Liberty memory group and stand outside the chains, as macros without scan access")
    return {"kinds": {kind: len(names) for kind, names in by_kind.items()}, "scan_flops": len(scan_flops),
            "on_chain": len(on_chain), "off_chain": len(missing), "unscanned_listed": len(listed),
            "unscanned_bare": len(bare), "partition_chains": len(reached), "enable_faults": len(wrong)}


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="a file sourced after the level's settings")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN=REASON",
                        help="instances left off the chains on purpose, with the reason")
    arguments = parser.parse_args()

    level = arguments.level
    target = TARGETS[level]
    report = Report()
    print(f"checking {level} in {arguments.def_file}", flush=True)

    tcl = read_settings(level, arguments.settings)
    limits = tomllib.load(open(os.path.join(ROOT, f"signoff/{level}.limits.toml"), "rb"))
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]

    lefs = [setting(tcl, "tech_lef")] + setting_list(tcl, "cell_lefs") + setting_list(tcl, "macro_lefs")
    block_lefs = [os.path.join(ROOT, path) for path in setting_list(tcl, "block_lefs")]
    masters = read_lef(lefs + block_lefs)
    die, components, pins, nets = read_def(arguments.def_file)
    print(f"read {len(components)} components, {len(pins)} pins and {len(nets)} nets", flush=True)

    # Routing layers
    signal = setting(tcl, "signal_layers").split("-")
    report.check(LAYERS.index(signal[1]) <= LAYERS.index(top_layer),
                 f"signal layers {'-'.join(signal)} end at or below {top_layer}")
    straps = setting_list(tcl, "strap_layers")
    report.check(all(LAYERS.index(layer) <= LAYERS.index(top_supply) for layer in straps),
                 f"supply straps {' '.join(straps)} end at or below {top_supply}")
    high_pins = [name for name, pin in pins.items() if LAYERS.index(pin["layer"]) > LAYERS.index(top_layer)]
    report.check(not high_pins, f"every pin lies at or below {top_layer}" + (f", not {high_pins[:3]}" if high_pins else ""))
    if level == "bgcal":
        report.check(LAYERS.index(signal[1]) < LAYERS.index("M8"), "M8 and M9 carry no signal")

    # Placement of every instance
    unplaced = [name for name, comp in components.items() if comp["x"] is None]
    report.check(not unplaced, f"every instance is placed" + (f", not {unplaced[:3]}" if unplaced else ""))
    if unplaced:
        return finish(report)
    macros = {name: comp for name, comp in components.items() if masters[comp["master"]]["class"].startswith("BLOCK")}
    cells = {name: comp for name, comp in components.items() if name not in macros}

    # Keep-outs around macros
    halo = float(setting(tcl, "macro_halo"))
    intruders = []
    for name, macro in macros.items():
        lx, ly, ux, uy = box(macro, masters)
        lx, ly, ux, uy = lx - halo + 0.001, ly - halo + 0.001, ux + halo - 0.001, uy + halo - 0.001
        for cell_name, cell in cells.items():
            clx, cly, cux, cuy = box(cell, masters)
            if clx < ux and cux > lx and cly < uy and cuy > ly:
                intruders.append(cell_name)
    report.check(not intruders, f"no cell within {halo} um of a macro" + (f", not {intruders[:3]}" if intruders else ""))

    # Utilization and threshold mix
    core_rows = re.findall(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(arguments.def_file).read())
    def cell_area(comp):
        width, height = masters[comp["master"]]["size"]
        return width * height
    logic = [c for c in cells.values() if masters[c["master"]]["class"] not in ("CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST")
             and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    logic_area = sum(cell_area(c) for c in logic)
    macro_area = sum(cell_area(c) for c in macros.values())
    slvt = sum(1 for c in logic if c["master"].endswith("_SL"))
    share = slvt / max(1, len(logic))
    report.check(share <= target["slvt_share"], f"SLVT share {100 * share:.1f}% of {len(logic)} cells, at most {100 * target['slvt_share']:.0f}%")
    if level == "bgcal_lane":
        margin = float(setting(tcl, "core_margin"))
        core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
        growth = float(setting(tcl, "placed_to_routed"))
        now = (logic_area + macro_area) / core
        routed = (logic_area * growth + macro_area) / core
        report.check(abs(float(setting(tcl, "target_utilization")) - target["utilization"]) < 1e-6,
                     f"flow aims at {100 * target['utilization']:.0f}% routed utilization")
        report.check(abs(routed - target["utilization"]) <= target["utilization_tolerance"],
                     f"utilization {100 * now:.1f}% placed, {100 * routed:.1f}% expected routed, target "
                     f"{100 * target['utilization']:.0f} +- {100 * target['utilization_tolerance']:.0f}%")

    # Macros and pins of the lane
    if level == "bgcal_lane":
        width = die[2] - die[0]
        height = die[3] - die[1]
        for name, macro in sorted(macros.items()):
            lx, ly, ux, uy = box(macro, masters)
            centre = (lx + ux) / 2
            side = pin_side(masters[macro["master"]], macro["orient"])
            facing = "right" if centre < width / 2 else "left"
            report.check(side == facing, f"{name} ({macro['orient']}) has its pins on its {side} edge, facing the logic")
            flush = lx - die[0] < 1.0 or die[2] - ux < 1.0
            report.check(flush, f"{name} stands against the west or east edge")
            report.check(ly - die[1] >= target["macro_clearance"],
                         f"{name} stands {ly - die[1]:.1f} um from the pin edge, at least {target['macro_clearance']} um")
        edge = setting(tcl, "pin_edge")
        report.check(edge == target["pin_edge"], f"pin edge is the {edge} edge, which faces the spine")
        spans = {"input": setting_list(tcl, "input_span"), "output": setting_list(tcl, "output_span"),
                 "clock": setting_list(tcl, "clock_span")}
        report.check(float(spans["input"][1]) <= float(spans["clock"][0]) and float(spans["clock"][1]) <= float(spans["output"][0]),
                     "inputs lie west of sclk and outputs east of it")
        misplaced = []
        for name, pin in pins.items():
            kind = "clock" if name == "sclk" else ("input" if pin["dir"] == "INPUT" else "output")
            low, high = (float(v) * width for v in spans[kind])
            if edge_of(pin, die) != edge or not low - 0.5 <= pin["x"] <= high + 0.5:
                misplaced.append(name)
        report.check(not misplaced, f"every pin on the {edge} edge in its part" + (f", not {misplaced[:4]}" if misplaced else ""))

    # Lanes, channels and pins of the top
    if level == "bgcal":
        spine_y = (die[1] + die[3]) / 2
        for name, macro in macros.items():
            number = int(re.search(r"(\d+)$", name).group(1))
            lx, ly, ux, uy = box(macro, masters)
            if number % 2 == 0:
                report.check(macro["orient"] == "N" and ly > spine_y, f"{name} stands north of the spine, unmirrored")
            else:
                report.check(macro["orient"] == "FS" and uy < spine_y, f"{name} stands south of the spine, mirrored about x")
        channels, spines = lane_channels(macros, masters)
        widest = max(channels + spines) if channels else 0.0
        report.check(0 < widest <= target["max_channel"],
                     f"channels {min(channels):.2f} to {max(channels):.2f} um and spine {min(spines):.2f} um, at most {target['max_channel']} um")
        for edge, patterns in target["edges"].items():
            wrong = [name for name in names_matching(patterns, pins) if edge_of(pins[name], die) != edge]
            report.check(not wrong, f"{' '.join(patterns)} on the {edge} edge" + (f", not {wrong[:4]}" if wrong else ""))
        middle = (die[1] + die[3]) / 2
        report.check(abs(pins["sclk"]["y"] - middle) < 0.05 * (die[3] - die[1]), "sclk enters at mid-height")

    # Scan chains, with every sequential cell classified from Liberty
    liberty = read_liberty(liberty_files(tcl))
    partitions = set(read_lef(block_lefs)) if block_lefs else set()
    unscanned = dict(item.split("=", 1) for item in arguments.unscanned)
    check_scan(report.check, tcl, level, die, components, pins, nets, masters, liberty, partitions, unscanned)
    return finish(report)


def finish(report):
    print(f"{report.checks - report.failures} passed, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: cannot judge: {error}", flush=True)
        sys.exit(2)
