#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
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
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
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


def main():
    parser = argparse.ArgumentParser(description="Holds a placed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="a file sourced after the level's settings")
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
    lefs += [os.path.join(ROOT, path) for path in setting_list(tcl, "block_lefs")]
    masters = read_lef(lefs)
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

    # Scan chains
    chains = tcl.splitlist(setting(tcl, "scan_chains"))
    chain_count = {chains[i]: len(tcl.splitlist(chains[i + 1])) for i in range(0, len(chains), 2)}
    report.check(chain_count == target["chains"], f"chains by clock {chain_count}, as the specification plans {target['chains']}")
    pins_of = {}
    for net, terms in nets.items():
        for comp, pin in terms:
            pins_of[(comp, pin)] = net
    flops = {name for name, comp in cells.items() if comp["master"].startswith("SDF")}
    plain = [name for name, comp in cells.items() if re.match(r"DFF|DHL|DLL", comp["master"])]
    report.check(not plain, f"every flop is a scan flop" + (f", not {plain[:3]}" if plain else ""))

    def driver(net):
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                return ("PIN", pin)
            master = masters.get(components.get(comp, {}).get("master", ""), {})
            if master.get("dirs", {}).get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def clock_of(flop):
        net = pins_of.get((flop, "CLK"))
        for _ in range(32):
            source = driver(net) if net else None
            if source is None:
                return None
            comp, pin = source
            if comp == "PIN":
                return pin
            master = components[comp]["master"]
            if master.startswith("ICG"):
                net = pins_of.get((comp, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = pins_of.get((comp, "A"))
            else:
                return None
        return None

    def buffered_loads(net):
        """The loads of a net, through the buffers and inverters that repair put on it."""
        found = []
        for comp, pin in nets.get(net, []):
            master = components.get(comp, {}).get("master", "")
            if re.match(r"(BUF|HB|INV)", master) and pin == "A":
                found += buffered_loads(pins_of.get((comp, "Y")))
            else:
                found.append((comp, pin))
        return found

    sync_first = setting_list(tcl, "sync_first_stages")
    on_chain = set()
    for index in range(0, len(chains), 2):
        clock = chains[index]
        for port in tcl.splitlist(chains[index + 1]):
            members = []
            net = pins_of.get(("PIN", f"scan_in[{port}]"))
            seen = set()
            while net and net not in seen:
                seen.add(net)
                loads = [comp for comp, pin in buffered_loads(net) if pin == "SI" and comp in flops]
                if len(loads) != 1:
                    break
                members.append(loads[0])
                net = pins_of.get((loads[0], "QN"))
            ends = net is not None and ("PIN", f"scan_out[{port}]") in buffered_loads(net)
            report.check(members and ends, f"chain {port} runs from scan_in[{port}] to scan_out[{port}] through {len(members)} flops")
            clocks = {clock_of(m) for m in members}
            report.check(clocks == {clock}, f"chain {port} holds only {clock} flops" + ("" if clocks == {clock} else f", found {clocks}"))
            report.check(bool(members) and not names_matching(sync_first, members[-1:]),
                         f"chain {port} does not end on a synchronizer's first stage")
            out_pin = pins.get(f"scan_out[{port}]")
            report.check(out_pin is not None and edge_of(out_pin, die) == setting(tcl, "scan_exit_edge"),
                         f"chain {port} exits on the {setting(tcl, 'scan_exit_edge')} edge")
            on_chain.update(members)
    missing = sorted(flops - on_chain)
    report.check(not missing, f"all {len(flops)} scan flops are on a chain" + (f", not {missing[:3]}" if missing else ""))
    return finish(report)


def finish(report):
    print(f"{report.checks - report.failures} passed, {report.failures} failed", flush=True)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
