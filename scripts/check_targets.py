#!/usr/bin/env python3
"""Layout targets of a level."""

import argparse
import os
import re
import sys
import tkinter
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import LAYERS, ROOT, box, lane_channels, read_def, read_lef, read_settings, setting  # noqa: E402

# Targets from the specification, which a grade may give its own
SLVT_LIMIT = 0.32
SLVT_AIM = 0.25
HOLD_AREA_LIMIT = 0.08
LANE_UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
CHANNEL_LIMIT = 12.0

# Hold repair names each buffer it inserts hold<N>
DEFAULT_HOLD_PATTERN = r"^hold"


class Report:
    def __init__(self):
        self.counts = {"pass": 0, "FAIL": 0, "open": 0}

    def item(self, status, text):
        self.counts[status] += 1
        print(f"{status}: {text}", flush=True)

    def check(self, ok, text):
        self.item("pass" if ok else "FAIL", text)


def read_vias(lef_paths, def_text):
    """Metal layers of every via, from the LEFs and the DEF's own VIAS section."""
    vias = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", match.group(2))
                found = set(layers.groups()) if layers else set()
                found |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", match.group(2)))
                vias[match.group(1)] = found
    return vias


def wiring_layers(section_text, vias):
    """Metal layers of each net's wiring, by net, with its USE."""
    nets = {}
    for entry in section_text.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        layers = set()
        for segment in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", body)[1:]:
            words = segment.split()
            if words:
                layers.add(words[0])
            for word in words:
                if word in vias:
                    layers |= vias[word]
        nets[name] = (use.group(1) if use else "SIGNAL", {layer for layer in layers if layer in LAYERS})
    return nets


def main():
    parser = argparse.ArgumentParser(description="Holds a level's layout to the targets that sign-off does not measure.")
    parser.add_argument("level", choices=["bgcal_lane", "bgcal"])
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["placed", "routed"], default="routed",
                        help="placed: figures that need routing are estimates, and wiring is not yet judged")
    parser.add_argument("--config", help="settings and limits to read, flow/settings/NAME.tcl and "
                                         "signoff/NAME.limits.toml, such as a grade's; default: the level's own")
    parser.add_argument("--lane-views", help="folder of the lane's abstract that the top reads, in place of the "
                                             "settings' default")
    parser.add_argument("--slvt-limit", type=float, default=100 * SLVT_LIMIT, help="percent of cells")
    parser.add_argument("--slvt-aim", type=float, default=100 * SLVT_AIM,
                        help="percent of cells above which a note is given")
    parser.add_argument("--hold-limit", type=float, default=100 * HOLD_AREA_LIMIT, help="percent of cell area")
    parser.add_argument("--utilization", type=float, default=100 * LANE_UTILIZATION, help="the lane's, in percent")
    parser.add_argument("--utilization-tolerance", type=float, default=100 * UTILIZATION_TOLERANCE,
                        help="points either side")
    parser.add_argument("--channel-limit", type=float, default=CHANNEL_LIMIT, help="um")
    arguments = parser.parse_args()
    level = arguments.level
    config = arguments.config or level
    slvt_limit = arguments.slvt_limit / 100
    slvt_aim = arguments.slvt_aim / 100
    hold_area_limit = arguments.hold_limit / 100
    lane_utilization = arguments.utilization / 100
    utilization_tolerance = arguments.utilization_tolerance / 100
    channel_limit = arguments.channel_limit
    routed = arguments.stage == "routed"
    report = Report()
    print(f"checking the {arguments.stage} {level} in {arguments.def_file}"
          + (f", with the settings and limits of {config}" if config != level else ""), flush=True)
    if not os.path.isfile(arguments.def_file):
        report.item("FAIL", f"missing layout {arguments.def_file}")
        return finish(report)

    # Read the settings, the views and the layout
    for path in (f"flow/settings/{config}.tcl", f"signoff/{config}.limits.toml"):
        if not os.path.isfile(os.path.join(ROOT, path)):
            report.item("FAIL", f"missing {path}")
            return finish(report)
    if arguments.lane_views:
        os.environ["LANE_VIEW_DIR"] = arguments.lane_views
    tcl = read_settings(config, None)
    limits = tomllib.load(open(os.path.join(ROOT, f"signoff/{config}.limits.toml"), "rb"))
    signal_top = limits["routing"]["top_layer"]
    supply_top = limits["routing"]["top_supply_layer"]
    lefs = [setting(tcl, "tech_lef")] + list(tcl.splitlist(setting(tcl, "cell_lefs")))
    lefs += list(tcl.splitlist(setting(tcl, "macro_lefs")))
    lefs += [os.path.join(ROOT, path) for path in tcl.splitlist(setting(tcl, "block_lefs"))]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        report.item("FAIL", f"missing views {missing}")
        return finish(report)
    masters = read_lef(lefs)
    text = open(arguments.def_file).read()
    die, components, pins, _ = read_def(arguments.def_file)
    unknown = sorted({comp["master"] for comp in components.values()} - set(masters))
    if unknown:
        report.item("FAIL", f"masters without a view: {unknown[:5]}")
        return finish(report)
    print(f"read {len(components)} components and {len(pins)} pins", flush=True)
    estimate = "" if routed else " (placed estimate; the figure is judged on the routed layout)"

    # Sort the instances
    try:
        hold_pattern = setting(tcl, "hold_buffer_pattern")
        pattern_source = "the level's settings"
    except tkinter.TclError:
        hold_pattern = DEFAULT_HOLD_PATTERN
        pattern_source = "the router's hold repair names"
    hold_re = re.compile(hold_pattern)
    vt_suffixes = list(tcl.splitlist(setting(tcl, "vt_suffixes")))
    kinds = {"macro": [], "tap": [], "fill": [], "hold": [], "logic": []}
    for name, comp in components.items():
        master = masters[comp["master"]]
        if master["class"].startswith("BLOCK"):
            kinds["macro"].append(comp)
        elif master["class"] == "CORE WELLTAP" or comp["master"].startswith("TAPCELL"):
            kinds["tap"].append(comp)
        elif master["class"] == "CORE SPACER" or comp["master"].startswith(("FILLER", "DECAP")):
            kinds["fill"].append(comp)
        elif hold_re.search(name):
            kinds["hold"].append(comp)
        else:
            kinds["logic"].append(comp)

    def area(group):
        return sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in group)

    cells = kinds["logic"] + kinds["hold"]
    cell_area = area(cells)
    print(f"cells {len(cells)} ({cell_area:.1f} um2), hold buffers {len(kinds['hold'])}, taps {len(kinds['tap'])}, "
          f"fill and decap {len(kinds['fill'])}, macros {len(kinds['macro'])}", flush=True)
    if not cells:
        report.item("FAIL", "no standard cells found")
        return finish(report)

    # Threshold voltage mix
    by_vt = {}
    for comp in cells:
        vt = next((vt for suffix, vt in zip(vt_suffixes[0::2], vt_suffixes[1::2]) if comp["master"].endswith(suffix)), None)
        by_vt[vt] = by_vt.get(vt, 0) + 1
    if by_vt.get(None):
        report.item("FAIL", f"{by_vt[None]} cells of no known threshold voltage")
    share = by_vt.get("SLVT", 0) / len(cells)
    mix = ", ".join(f"{vt} {100 * n / len(cells):.1f}%" for vt, n in sorted(by_vt.items(), key=str))
    report.check(share <= slvt_limit, f"SLVT share {100 * share:.1f}% of {len(cells)} cells, at most "
                 f"{100 * slvt_limit:.0f}% ({mix}){estimate}")
    if slvt_aim < slvt_limit and share > slvt_aim:
        print(f"note: SLVT share is above the aim of {100 * slvt_aim:.0f}% that leaves room for the kit update", flush=True)

    # Hold buffers
    hold_area = area(kinds["hold"])
    hold_share = hold_area / cell_area
    note = "" if routed or kinds["hold"] else "; hold repair comes with the clock tree"
    report.check(hold_share < hold_area_limit,
                 f"hold buffers {len(kinds['hold'])} ({hold_area:.1f} um2), {100 * hold_share:.2f}% of cell area, "
                 f"under {100 * hold_area_limit:.0f}%, named by /{hold_pattern}/ from {pattern_source}{estimate}{note}")

    # Lane utilization, as the specification counts it
    if level == "bgcal_lane":
        rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        if not rows:
            report.item("FAIL", "no rows in the layout, so no core")
        else:
            height = float(setting(tcl, "row_height"))
            xs = [(int(x), int(x) + int(n) * int(step)) for x, _, n, _, step, _ in rows]
            ys = [int(y) for _, y, _, _, _, _ in rows]
            core = ((max(x[1] for x in xs) - min(x[0] for x in xs)) / units) * ((max(ys) - min(ys)) / units + height)
            used = area(cells) + area(kinds["tap"]) + area(kinds["macro"])
            utilization = used / core
            report.check(abs(utilization - lane_utilization) <= utilization_tolerance,
                         f"utilization {100 * utilization:.1f}% (cells and taps {used - area(kinds['macro']):.1f} um2, "
                         f"macros {area(kinds['macro']):.1f} um2, core {core:.1f} um2), target "
                         f"{100 * lane_utilization:.0f} +- {100 * utilization_tolerance:.0f}%{estimate}")

    # Channels between the lanes at the top
    if level == "bgcal":
        lanes = {name: comp for name, comp in components.items() if re.fullmatch(r"u_lane\d+", name)}
        if len(lanes) != 8:
            report.item("FAIL", f"{len(lanes)} lane instances found, not 8")
        else:
            channels, spines = lane_channels(lanes, masters)
            report.check(channels and spines and max(channels + spines) <= channel_limit and min(channels + spines) > 0,
                         f"column channels {min(channels):.2f} to {max(channels):.2f} um and spine "
                         f"{min(spines):.2f} to {max(spines):.2f} um, at most {channel_limit} um")

    # Routing layers of signal and supply wiring
    vias = read_vias(lefs, text)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    signal = wiring_layers(section.group(1), vias) if section else {}
    supply = wiring_layers(special.group(1), vias) if special else {}
    limit = LAYERS.index(signal_top)
    supply_limit = LAYERS.index(supply_top)

    def top_index(layers):
        return max(LAYERS.index(layer) for layer in layers)

    wired = {name: layers for name, (_, layers) in signal.items() if layers}
    wired.update({name: layers for name, (use, layers) in supply.items() if use not in ("POWER", "GROUND") and layers})
    high = sorted(name for name, layers in wired.items() if top_index(layers) > limit)
    power_only = f" ({' and '.join(LAYERS[limit + 1:supply_limit + 1])} carry supply alone)" if supply_limit > limit else ""
    if wired:
        used = sorted({layer for layers in wired.values() for layer in layers}, key=LAYERS.index)
        report.check(not high, f"signal wiring of {len(wired)} nets on {' '.join(used)}, none above {signal_top}"
                     f"{power_only}" + (f", not {high[:4]}" if high else ""))
    elif routed:
        report.item("FAIL", "no signal wiring in a layout given as routed")
    else:
        report.item("open", f"no signal wiring yet (placed), so the signal layers are judged on the routed layout")
    rails = {name: layers for name, (use, layers) in supply.items() if use in ("POWER", "GROUND")}
    supply_layers = sorted({layer for layers in rails.values() for layer in layers}, key=LAYERS.index)
    too_high = [layer for layer in supply_layers if LAYERS.index(layer) > supply_limit]
    report.check(bool(supply_layers) and not too_high,
                 f"supply wiring of {len(rails)} nets ({' '.join(sorted(rails))}) on "
                 f"{' '.join(supply_layers) or 'no layer'}, none above {supply_top}")
    return finish(report)


def finish(report):
    counts = report.counts
    if counts["open"]:
        print(f"{counts['open']} figures open until the layout is routed", flush=True)
    print(f"{counts['pass']} passed, {counts['FAIL']} failed", flush=True)
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
