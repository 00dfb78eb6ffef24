#!/usr/bin/env python3
"""ECO conditions of a level."""

import argparse
import fnmatch
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

# Limits from the specification
CHANGE_LIMIT_PCT = 5.0
FUNCTIONAL_CHANGE_LIMIT_PCT = 1.0
MEMORIES = 32

MEMORY_MASTERS = ["fakeregfile_128x64", "fakeram_256x64"]
FILL_PATTERN = r"^(FILLER|DECAP)"
TAP_PATTERN = r"^TAPCELL"
PHYSICAL_PATTERN = r"^(FILLER|DECAP|TAPCELL)"
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# DEF sections that hold no component or pin, and one-line statements
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "NETS", "SPECIALNETS",
                    "PROPERTYDEFINITIONS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
              "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


class ReadError(Exception):
    pass


class Report:
    def __init__(self, check):
        self.counts = {"pass": 0, "FAIL": 0}
        self.figures = {"check": check}
        self.items = []

    def item(self, ok, text):
        status = "pass" if ok else "FAIL"
        self.counts[status] += 1
        self.items.append({"status": status.lower(), "text": text})
        print(f"{status}: {text}", flush=True)

    def finish(self, path, error=None):
        if error:
            self.counts["FAIL"] += 1
            self.items.append({"status": "error", "text": error})
            print(f"FAIL: cannot judge: {error}", flush=True)
        self.figures["status"] = "error" if error else ("fail" if self.counts["FAIL"] else "pass")
        self.figures["items"] = self.items
        print(f"{self.counts['pass']} passed, {self.counts['FAIL']} failed", flush=True)
        if path:
            os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
            with open(path, "w") as handle:
                json.dump(self.figures, handle, indent=1, sort_keys=True)
                handle.write("\n")
            print(f"figures in {path}", flush=True)
        return 2 if error else (1 if self.counts["FAIL"] else 0)


# DEF reader

def statements(lines, path, section):
    """Statements of a DEF section, as word lists, up to its END line."""
    words = []
    start = None
    for number, line in lines:
        found = line.split()
        if not found:
            continue
        if not words and found[:2] == ["END", section]:
            return
        if start is None:
            start = number
        for word in found:
            if word == ";":
                yield start, words
                words = []
                start = None
            elif word.endswith(";") and not word.endswith("\\;"):
                words.append(word[:-1])
                yield start, words
                words = []
                start = None
            else:
                words.append(word)
    raise ReadError(f"{path}: no END {section}")


def point(words, index, where):
    if words[index:index + 1] != ["("] or len(words) < index + 4 or words[index + 3] != ")":
        raise ReadError(f"{where}: expected ( x y ) at word {index}: {' '.join(words[index:index + 5])}")
    try:
        return int(words[index + 1]), int(words[index + 2])
    except ValueError:
        raise ReadError(f"{where}: point is not a pair of integers: {' '.join(words[index:index + 4])}")


def next_group(words, index):
    while index < len(words) and words[index] != "+":
        index += 1
    return index


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise ReadError(f"{where}: unread component: {' '.join(words[:6])}")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"{where}: unread component {words[1]} at '{' '.join(words[index:index + 4])}'")
        key = words[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            component["x"], component["y"] = point(words, index + 2, where)
            orient = words[index + 6] if index + 6 < len(words) else None
            if orient not in ORIENTS:
                raise ReadError(f"{where}: component {words[1]} has no orientation")
            component["status"] = key
            component["orient"] = orient
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "GENERATE", "HALO", "ROUTEHALO",
                     "PROPERTY", "FOREIGN"):
            index = next_group(words, index + 2)
        else:
            raise ReadError(f"{where}: component {words[1]} has an unknown field {key}")
    return words[1], component


def parse_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{where}: unread pin: {' '.join(words[:6])}")
    pin = {"net": None, "special": False, "direction": None, "use": None, "ports": [], "other": []}
    port = {"shapes": [], "place": None}
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"{where}: unread pin {words[1]} at '{' '.join(words[index:index + 4])}'")
        key = words[index + 1]
        end = next_group(words, index + 2)
        values = words[index + 2:end]
        if key == "NET":
            pin["net"] = values[0] if values else None
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = values[0] if values else None
        elif key == "USE":
            pin["use"] = values[0] if values else None
        elif key == "PORT":
            if port["shapes"] or port["place"]:
                pin["ports"].append(port)
            port = {"shapes": [], "place": None}
        elif key in ("LAYER", "POLYGON", "VIA"):
            if not values or "(" not in values:
                raise ReadError(f"{where}: pin {words[1]} has a {key} without coordinates")
            first = values.index("(")
            options = tuple(values[1:first])
            points = []
            position = first
            while position < len(values):
                points.append(point(values, position, where))
                position += 4
            port["shapes"].append((key, values[0], options, tuple(points)))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y = point(words, index + 2, where)
            orient = words[index + 6] if index + 6 < len(words) else None
            if orient not in ORIENTS:
                raise ReadError(f"{where}: pin {words[1]} has no orientation")
            port["place"] = (x, y, orient)
            end = next_group(words, index + 7)
            if end != index + 7:
                raise ReadError(f"{where}: pin {words[1]} has extra words after its placement")
        elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            pin["other"].append((key,) + tuple(values))
        else:
            raise ReadError(f"{where}: pin {words[1]} has an unknown field {key}")
        index = end
    if port["shapes"] or port["place"]:
        pin["ports"].append(port)
    if pin["net"] is None:
        raise ReadError(f"{where}: pin {words[1]} has no net")
    return words[1], pin


def read_def(path):
    """Design name, units, die, components and pins of a DEF file."""
    if not os.path.isfile(path):
        raise ReadError(f"missing DEF {path}")
    began = time.time()
    layout = {"path": path, "design": None, "units": None, "die": None, "components": {}, "pins": {}}
    found = set()
    ended = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path}:{number}"
            if words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            if keyword in ("COMPONENTS", "PINS"):
                if len(words) < 3 or not words[1].isdigit():
                    raise ReadError(f"{where}: unread section head: {line.strip()}")
                declared = int(words[1])
                target = layout["components" if keyword == "COMPONENTS" else "pins"]
                parse = parse_component if keyword == "COMPONENTS" else parse_pin
                for start, statement in statements(lines, path, keyword):
                    name, entry = parse(statement, f"{path}:{start}")
                    if name in target:
                        raise ReadError(f"{path}:{start}: {name} is given twice")
                    target[name] = entry
                if len(target) != declared:
                    raise ReadError(f"{path}: {keyword} declares {declared} entries and holds {len(target)}")
                found.add(keyword)
            elif keyword in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.startswith("END") and line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise ReadError(f"{path}: no END {keyword}")
            elif keyword in STATEMENTS:
                statement = list(words)
                while not statement[-1].endswith(";"):
                    number, line = next(lines, (None, None))
                    if line is None:
                        raise ReadError(f"{where}: {keyword} runs to the end of the file")
                    statement += line.split()
                statement[-1] = statement[-1][:-1]
                statement = [word for word in statement if word]
                if keyword == "DESIGN":
                    layout["design"] = statement[1]
                elif keyword == "UNITS":
                    if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 4:
                        raise ReadError(f"{where}: unread UNITS statement")
                    layout["units"] = int(statement[3])
                elif keyword == "DIEAREA":
                    points = []
                    position = 1
                    while position < len(statement):
                        points.append(point(statement, position, where))
                        position += 4
                    layout["die"] = points
            else:
                raise ReadError(f"{where}: unread statement {keyword}")
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, so the file is cut short")
    for part, name in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA")):
        if layout[part] is None:
            raise ReadError(f"{path}: no {name} statement")
    if "COMPONENTS" not in found:
        raise ReadError(f"{path}: no COMPONENTS section")
    print(f"read {path}: {layout['design']}, {len(layout['components'])} components, {len(layout['pins'])} pins "
          f"({time.time() - began:.1f} s)", flush=True)
    return layout


def microns(layout, value):
    return value / layout["units"]


def same_units(first, second):
    if first["units"] != second["units"]:
        raise ReadError(f"{first['path']} has {first['units']} units a micron and {second['path']} "
                        f"{second['units']}, so coordinates cannot be compared")


def where_text(layout, component):
    if component["x"] is None:
        return "unplaced"
    return f"({microns(layout, component['x']):.3f}, {microns(layout, component['y']):.3f}) {component['orient']}"


# Banned cells

def read_banned(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing banned-cell list {path}")
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text.split()) != 1 or not re.fullmatch(r"[A-Za-z0-9_*?\[\]]+", text):
                raise ReadError(f"{path}:{number}: not a cell name: {line.strip()}")
            names.append(text)
    if not names:
        raise ReadError(f"{path} names no cell")
    return names


def banned_matcher(names):
    exact = {name for name in names if not re.search(r"[*?\[]", name)}
    patterns = [name for name in names if name not in exact]

    def banned(master):
        return master in exact or any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)
    return banned


def lef_macros(paths):
    macros = set()
    for path in paths:
        if not os.path.isfile(path):
            raise ReadError(f"missing LEF {path}")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    return macros


def banned_in(layout, banned, fill):
    found = {}
    fill_count = 0
    for name, component in layout["components"].items():
        if banned(component["master"]):
            found.setdefault(component["master"], []).append(name)
            fill_count += bool(fill.search(component["master"]))
    return found, fill_count


def show_banned(label, found):
    for master, names in sorted(found.items()):
        print(f"  {label}: {len(names)} x {master} ({', '.join(sorted(names)[:3])}{', ...' if len(names) > 3 else ''})",
              flush=True)


def check_banned(arguments, report):
    names = read_banned(arguments.banned)
    print(f"{len(names)} banned names in {arguments.banned}: {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}",
          flush=True)
    report.figures["banned_names"] = len(names)
    if arguments.cell_lef:
        known = lef_macros(arguments.cell_lef)
        unknown = [name for name in names if not re.search(r"[*?\[]", name) and name not in known]
        report.item(not unknown, f"every banned name is a cell of the {len(arguments.cell_lef)} cell LEFs"
                    + (f", not {unknown[:5]}" if unknown else ""))
    banned = banned_matcher(names)
    fill = re.compile(arguments.fill_pattern)

    lane = read_def(arguments.lane_def)
    top = read_def(arguments.top_def)
    lane_found, lane_fill = banned_in(lane, banned, fill)
    lane_count = sum(len(found) for found in lane_found.values())
    print(f"{lane['design']}: {len(lane['components'])} instances, {lane_count} banned ({lane_fill} of them fill)",
          flush=True)
    show_banned(lane["design"], lane_found)

    lanes = sorted(name for name, component in top["components"].items() if component["master"] == lane["design"])
    own_found, own_fill = banned_in(top, banned, fill)
    own_count = sum(len(found) for found in own_found.values())
    total = own_count + len(lanes) * lane_count
    print(f"{top['design']}: {len(top['components'])} instances of its own, {own_count} banned ({own_fill} of them "
          f"fill), and {len(lanes)} {lane['design']} instances ({' '.join(lanes)})", flush=True)
    show_banned(top["design"], own_found)
    print(f"{top['design']} with its lanes: {own_count} + {len(lanes)} x {lane_count} = {total} banned instances",
          flush=True)
    report.figures["levels"] = {
        lane["design"]: {"def": lane["path"], "instances": len(lane["components"]), "banned": lane_count,
                         "banned_fill": lane_fill, "by_master": {m: len(n) for m, n in lane_found.items()}},
        top["design"]: {"def": top["path"], "instances": len(top["components"]), "banned_own": own_count,
                        "banned_fill": own_fill, "by_master": {m: len(n) for m, n in own_found.items()},
                        "lanes": len(lanes), "banned_with_lanes": total},
    }
    if not lanes:
        raise ReadError(f"{top['path']} places no instance of {lane['design']}, so the lane DEF does not belong to it")
    report.item(lane_count == 0, f"{lane['design']}: banned instances {lane_count}, none allowed")
    report.item(own_count == 0, f"{top['design']} on its own: banned instances {own_count}, none allowed")
    report.item(total == 0, f"{top['design']} with its {len(lanes)} lanes: banned instances {total}, none allowed")


# Changes beside the banned-cell swaps

def check_changes(arguments, report):
    banned = banned_matcher(read_banned(arguments.banned))
    fill = re.compile(arguments.fill_pattern)
    tap = re.compile(TAP_PATTERN)
    start = read_def(arguments.start)
    eco = read_def(arguments.eco)
    same_units(start, eco)
    if start["design"] != eco["design"]:
        raise ReadError(f"the start layout is {start['design']} and the ECO'd one {eco['design']}")
    level = start["design"]
    print(f"changes in {level}: {start['path']} against {eco['path']}", flush=True)

    # Leave fill and decap out, since fill is inserted again after the ECO
    base = {name: c for name, c in start["components"].items() if not fill.search(c["master"])}
    after = {name: c for name, c in eco["components"].items() if not fill.search(c["master"])}
    left_start = len(start["components"]) - len(base)
    left_eco = len(eco["components"]) - len(after)
    taps = sum(1 for c in base.values() if tap.search(c["master"]))
    print(f"left out: fill and decap (/{arguments.fill_pattern}/), {left_start} in the start and {left_eco} in the "
          f"ECO'd layout, because fill is inserted again after the ECO", flush=True)
    print(f"base: {len(base)} instances of the start (logic, buffers, macros and lanes, and {taps} taps, which stay "
          f"counted because they are fixed); a move is any change of origin or orientation, and the placement status "
          f"is not compared", flush=True)
    if not base:
        raise ReadError(f"{start['path']} has no instance outside fill")

    kinds = {"added": [], "removed": [], "resized": [], "moved": [], "resized and moved": [], "banned swap": []}
    for name in sorted(set(base) - set(after)):
        kinds["removed"].append(name)
    for name in sorted(set(after) - set(base)):
        kinds["added"].append(name)
    for name in sorted(set(base) & set(after)):
        old = base[name]
        new = after[name]
        moved = (old["x"], old["y"], old["orient"]) != (new["x"], new["y"], new["orient"])
        resized = old["master"] != new["master"]
        if resized and not moved and banned(old["master"]) and not banned(new["master"]):
            kinds["banned swap"].append(name)
        elif resized and moved:
            kinds["resized and moved"].append(name)
        elif resized:
            kinds["resized"].append(name)
        elif moved:
            kinds["moved"].append(name)

    changed = sum(len(names) for kind, names in kinds.items() if kind != "banned swap")
    share = 100.0 * changed / len(base)
    for kind, names in kinds.items():
        sample = ""
        if names:
            first = names[0]
            if first in base and first in after:
                sample = (f", such as {first}: {base[first]['master']} at {where_text(start, base[first])} to "
                          f"{after[first]['master']} at {where_text(eco, after[first])}")
            else:
                sample = f", such as {first}"
        print(f"  {kind}: {len(names)}{sample}", flush=True)
    report.figures.update({"level": level, "start_def": start["path"], "eco_def": eco["path"],
                           "left_out_fill_start": left_start, "left_out_fill_eco": left_eco, "base": len(base),
                           "taps_in_base": taps, "changed": changed, "changed_pct": round(share, 4),
                           "limit_pct": arguments.limit})
    report.figures.update({kind.replace(" ", "_"): len(names) for kind, names in kinds.items()})
    report.item(share <= arguments.limit,
                f"{level}: {changed} of {len(base)} instances changed beside {len(kinds['banned swap'])} banned-cell "
                f"swaps, {share:.2f}%, at most {arguments.limit:g}%")


# Every change of a functional ECO, with nothing excepted

def differences(start, eco):
    """Instances added, removed, resized and moved from one layout of a level to another."""
    before = start["components"]
    after = eco["components"]
    kinds = {"added": sorted(set(after) - set(before)), "removed": sorted(set(before) - set(after)),
             "resized": [], "moved": [], "resized and moved": []}
    for name in sorted(set(before) & set(after)):
        old = before[name]
        new = after[name]
        moved = (old["x"], old["y"], old["orient"]) != (new["x"], new["y"], new["orient"])
        resized = old["master"] != new["master"]
        if resized and moved:
            kinds["resized and moved"].append(name)
        elif resized:
            kinds["resized"].append(name)
        elif moved:
            kinds["moved"].append(name)
    return kinds


def change_text(start, eco, name):
    old = start["components"].get(name)
    new = eco["components"].get(name)
    if old is None:
        return f"{name}: new {new['master']} at {where_text(eco, new)}"
    if new is None:
        return f"{name}: {old['master']} at {where_text(start, old)} removed"
    return f"{name}: {old['master']} at {where_text(start, old)} to {new['master']} at {where_text(eco, new)}"


def check_all_changes(arguments, report):
    physical = re.compile(arguments.physical_pattern)
    start = read_def(arguments.start)
    eco = read_def(arguments.eco)
    same_units(start, eco)
    if start["design"] != eco["design"]:
        raise ReadError(f"the start layout is {start['design']} and the ECO'd one {eco['design']}")
    level = start["design"]
    print(f"changes in {level}: {eco['path']} against its base {start['path']}", flush=True)
    print("a change is an instance added, removed, resized (a banned-cell swap included) or moved (any change of "
          "origin or orientation); the placement status is not compared", flush=True)
    kinds = differences(start, eco)

    def logic(name):
        masters = [layout["components"][name]["master"] for layout in (start, eco) if name in layout["components"]]
        return not all(physical.search(master) for master in masters)

    # Count with and without the physical cells
    counts = {}
    for label, keep in (("all", lambda name: True), ("logic", logic)):
        base = sum(1 for name in start["components"] if keep(name))
        found = {kind: [name for name in names if keep(name)] for kind, names in kinds.items()}
        changed = sum(len(names) for names in found.values())
        counts[label] = (base, changed, 100.0 * changed / base if base else None, found)
    for label, text in (("all", "every instance"), ("logic", f"without filler, decap and tap cells "
                                                            f"(/{arguments.physical_pattern}/)")):
        base, changed, share, found = counts[label]
        print(f"{text}: {changed} of {base} changed, " + (f"{share:.3f}%" if share is not None else "no base") + ": "
              + ", ".join(f"{kind} {len(names)}" for kind, names in found.items()), flush=True)
    print("The condition counts every instance, filler, decap and tap cells included, and the count without them "
          "must also keep to the limit. The fill stage puts back every released filler that no new or resized cell "
          "covers, so fillers change only beside the patch.", flush=True)

    # List every counted change
    base, changed, share, found = counts["all"]
    if not base:
        raise ReadError(f"{start['path']} has no instance outside filler, decap and tap cells")
    listed = []
    for kind, names in found.items():
        for position, name in enumerate(names):
            text = change_text(start, eco, name)
            listed.append({"kind": kind, "change": text})
            if position < arguments.show:
                print(f"  {kind}: {text}", flush=True)
        if len(names) > arguments.show:
            print(f"  {kind}: {len(names) - arguments.show} more, listed in {arguments.json}", flush=True)
    report.figures.update({
        "level": level, "start_def": start["path"], "eco_def": eco["path"], "limit_pct": arguments.limit,
        "physical_pattern": arguments.physical_pattern, "base": base, "changed": changed,
        "changed_pct": round(share, 4), "base_logic": counts["logic"][0], "changed_logic": counts["logic"][1],
        "changed_logic_pct": round(counts["logic"][2], 4) if counts["logic"][2] is not None else None,
        "by_kind": {kind: len(names) for kind, names in found.items()},
        "by_kind_logic": {kind: len(names) for kind, names in counts["logic"][3].items()}, "changes": listed})
    report.item(share <= arguments.limit,
                f"{level}: {changed} of {base} instances changed, banned-cell swaps, filler, decap and tap cells "
                f"included, {share:.3f}%, at most {arguments.limit:g}%")
    logic_base, logic_changed, logic_share, _ = counts["logic"]
    report.item(logic_share is not None and logic_share <= arguments.limit,
                f"{level}: {logic_changed} of {logic_base} instances without filler, decap and tap cells changed, "
                + (f"{logic_share:.3f}%" if logic_share is not None else "no base") + f", at most {arguments.limit:g}%")


# Scan chains of a level, every sequential cell classified from Liberty

def check_scan_chains(arguments, report):
    level = arguments.level
    tcl = floorplan.read_settings(level, None)
    block_lefs = arguments.block_lef
    if not block_lefs:
        block_lefs = [os.path.join(floorplan.ROOT, path) for path in floorplan.setting_list(tcl, "block_lefs")]
    lefs = [floorplan.setting(tcl, "tech_lef")] + floorplan.setting_list(tcl, "cell_lefs") + \
        floorplan.setting_list(tcl, "macro_lefs") + block_lefs
    for path in lefs + arguments.liberty:
        if not os.path.isfile(path):
            raise ReadError(f"missing {path}")
    masters = floorplan.read_lef(lefs)
    partitions = set(floorplan.read_lef(block_lefs)) if block_lefs else set()
    liberty = floorplan.read_liberty(floorplan.liberty_files(tcl) + arguments.liberty)
    if not os.path.isfile(arguments.def_file):
        raise ReadError(f"missing DEF {arguments.def_file}")
    began = time.time()
    die, components, pins, nets = floorplan.read_def(arguments.def_file)
    print(f"read {arguments.def_file}: {len(components)} components, {len(pins)} pins and {len(nets)} nets "
          f"({time.time() - began:.1f} s)", flush=True)
    unscanned = {}
    for entry in arguments.unscanned:
        pattern, _, reason = entry.partition("=")
        if not reason.strip():
            raise ReadError(f"--unscanned {entry} gives no reason")
        unscanned[pattern] = reason.strip()
    figures = floorplan.check_scan(report.item, tcl, level, die, components, pins, nets, masters, liberty, partitions,
                                   unscanned)
    report.figures.update({"level": level, "def": arguments.def_file, "partitions": sorted(partitions)})
    report.figures.update(figures)


# Memory, lane and pin placement

def die_text(layout):
    return " ".join(f"({microns(layout, x):.3f}, {microns(layout, y):.3f})" for x, y in layout["die"])


def placed(component):
    return (component["master"], component["x"], component["y"], component["orient"])


def compare_placement(start, eco, names, label, report):
    """Same masters, origins and orientations for the named instances of both layouts."""
    before = {name: start["components"][name] for name in names[0]}
    after = {name: eco["components"][name] for name in names[1]}
    moved = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            moved.append(f"{name} is gone")
        elif name not in before:
            moved.append(f"{name} is new")
        elif placed(before[name]) != placed(after[name]) or after[name]["x"] is None:
            moved.append(f"{name} {before[name]['master']} {where_text(start, before[name])} to "
                         f"{after[name]['master']} {where_text(eco, after[name])}")
    for name in sorted(before):
        print(f"  {label} {name}: {before[name]['master']} at {where_text(start, before[name])} "
              f"{before[name]['status']}", flush=True)
    report.item(not moved and bool(before),
                f"{len(before)} {label} instances of {start['design']} keep master, origin and orientation" + (f", not {len(moved)}: {'; '.join(moved[:4])}" if moved else ""))
    return len(before), moved


def pin_key(pin):
    ports = sorted((port["place"] or (), tuple(sorted(port["shapes"]))) for port in pin["ports"])
    return {"net": pin["net"], "special": pin["special"], "direction": pin["direction"], "use": pin["use"],
            "ports": ports, "other": sorted(pin["other"])}


def place_text(layout, place):
    if not place:
        return "unplaced"
    return f"({microns(layout, place[0]):.3f}, {microns(layout, place[1]):.3f}) {place[2]}"


def pin_order(layout):
    """Pin names along each edge of the die, west to east and south to north."""
    xs = [x for x, _ in layout["die"]]
    ys = [y for _, y in layout["die"]]
    edges = {}
    for name, pin in layout["pins"].items():
        places = [port["place"] for port in pin["ports"] if port["place"]]
        if not places:
            continue
        x, y, _ = places[0]
        distances = {"west": x - min(xs), "east": max(xs) - x, "south": y - min(ys), "north": max(ys) - y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def compare_pins(start, eco, label, report):
    before = {name: pin_key(pin) for name, pin in start["pins"].items()}
    after = {name: pin_key(pin) for name, pin in eco["pins"].items()}
    differences = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            differences.append(f"{name} is gone")
        elif name not in before:
            differences.append(f"{name} is new")
        else:
            fields = [field for field in before[name] if before[name][field] != after[name][field]]
            if "ports" in fields:
                fields.remove("ports")
                old = before[name]["ports"]
                new = after[name]["ports"]
                if len(old) != len(new):
                    fields.append(f"{len(old)} ports to {len(new)}")
                else:
                    for (old_place, old_shapes), (new_place, new_shapes) in zip(old, new):
                        if old_place != new_place:
                            fields.append(f"placed {place_text(start, old_place)} to {place_text(eco, new_place)}")
                        if old_shapes != new_shapes:
                            fields.append(f"shapes {str(old_shapes)[:100]} to {str(new_shapes)[:100]}")
            if fields:
                differences.append(f"{name} ({', '.join(fields)})")
    shapes = sum(len(port["shapes"]) for pin in start["pins"].values() for port in pin["ports"])
    report.item(bool(before) and not differences,
                f"{label}: {len(before)} pins with {shapes} shapes keep net, direction, use, layer, shape and "
                f"placement" + (f", not {len(differences)}: {'; '.join(differences[:4])}" if differences else ""))

    # Order along each edge
    old_order = pin_order(start)
    new_order = pin_order(eco)
    reordered = []
    for edge in sorted(set(old_order) | set(new_order)):
        old = old_order.get(edge, [])
        new = new_order.get(edge, [])
        if old != new:
            first = next((i for i, pair in enumerate(zip(old, new)) if pair[0] != pair[1]), min(len(old), len(new)))
            reordered.append(f"{edge} edge from position {first}: {old[first:first + 2]} became {new[first:first + 2]}")
    report.item(bool(old_order) and not reordered,
                f"{label}: pin order along each edge kept ("
                + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(old_order.items())) + ")"
                + (f", not on {len(reordered)} edges: {'; '.join(reordered)}" if reordered else ""))
    return differences


def read_abstract(path, macro):
    """Size, class and pin geometry of one macro in a LEF file; obstructions are left out."""
    if not os.path.isfile(path):
        raise ReadError(f"missing abstract {path}")
    words = []
    with open(path) as handle:
        for line in handle:
            words += line.split("#", 1)[0].replace(";", " ; ").split()
    index = 0
    while index < len(words) and words[index:index + 2] != ["MACRO", macro]:
        index += 1
    if index >= len(words):
        raise ReadError(f"{path} has no MACRO {macro}")
    abstract = {"head": [], "pins": {}}
    index += 2

    def statement(position):
        end = position
        while end < len(words) and words[end] != ";":
            end += 1
        if end >= len(words):
            raise ReadError(f"{path}: statement {words[position]} has no ';'")
        return words[position:end], end + 1

    while index < len(words):
        word = words[index]
        if words[index:index + 2] == ["END", macro]:
            return abstract
        if word == "PIN":
            name = words[index + 1]
            pin = {"fields": [], "ports": []}
            index += 2
            while words[index:index + 2] != ["END", name]:
                if index >= len(words):
                    raise ReadError(f"{path}: pin {name} has no END")
                if words[index] == "PORT":
                    shapes = []
                    layer = None
                    index += 1
                    while words[index] != "END":
                        found, index = statement(index)
                        if found[0] == "LAYER":
                            layer = found[1]
                        elif found[0] in ("RECT", "POLYGON", "VIA"):
                            numbers = tuple(round(float(value) * 10000) for value in found[1:]
                                            if re.fullmatch(r"-?[0-9.]+", value))
                            shapes.append((layer, found[0]) + numbers)
                        elif found[0] not in ("CLASS", "WIDTH"):
                            raise ReadError(f"{path}: pin {name} has an unread port statement {found[0]}")
                    pin["ports"].append(tuple(sorted(shapes)))
                    index += 1
                else:
                    found, index = statement(index)
                    if not found[0].startswith("ANTENNA"):
                        pin["fields"].append(tuple(found))
            pin["fields"].sort()
            pin["ports"].sort()
            abstract["pins"][name] = pin
            index += 2
        elif word == "OBS":
            while words[index] != "END":
                index += 1
            index += 1
        else:
            found, index = statement(index)
            abstract["head"].append(tuple(found))
    raise ReadError(f"{path}: MACRO {macro} has no END")


def shapes_text(ports):
    shapes = [shape for port in ports for shape in port]
    text = "; ".join(f"{shape[0]} {shape[1]} " + " ".join(f"{value / 10000:g}" for value in shape[2:])
                     for shape in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_abstracts(start_path, eco_path, macro, report):
    before = read_abstract(start_path, macro)
    after = read_abstract(eco_path, macro)
    print(f"abstracts {start_path} and {eco_path}: {len(before['pins'])} and {len(after['pins'])} pins of {macro}",
          flush=True)
    head = sorted(set(before["head"]) ^ set(after["head"]))
    report.item(not head and before["head"], f"{macro} abstract keeps its class, size, origin and site"
                + (f", not {head[:4]}" if head else ""))
    differences = []
    for name in sorted(set(before["pins"]) | set(after["pins"])):
        if name not in after["pins"]:
            differences.append(f"{name} is gone")
        elif name not in before["pins"]:
            differences.append(f"{name} is new")
        elif before["pins"][name] != after["pins"][name]:
            old = before["pins"][name]
            new = after["pins"][name]
            if old["fields"] != new["fields"]:
                differences.append(f"{name} {old['fields']} to {new['fields']}")
            else:
                differences.append(f"{name} shapes {shapes_text(old['ports'])} to {shapes_text(new['ports'])}")
    report.item(bool(before["pins"]) and not differences,
                f"{macro} abstract: {len(before['pins'])} pins keep direction, use, layers and shapes (antenna "
                f"figures and obstructions left out)"
                + (f", not {len(differences)}: {'; '.join(differences[:3])}" if differences else ""))
    return len(differences)


def check_placement(arguments, report):
    masters = set(arguments.memory_masters)
    start_lane = read_def(arguments.start_lane_def)
    eco_lane = read_def(arguments.eco_lane_def)
    start_top = read_def(arguments.start_top_def)
    eco_top = read_def(arguments.eco_top_def)
    same_units(start_lane, eco_lane)
    same_units(start_top, eco_top)
    lane = start_lane["design"]
    for layout in (eco_lane,):
        if layout["design"] != lane:
            raise ReadError(f"{layout['path']} is {layout['design']}, not {lane}")
    if eco_top["design"] != start_top["design"]:
        raise ReadError(f"{eco_top['path']} is {eco_top['design']}, not {start_top['design']}")
    top = start_top["design"]

    def named(layout, wanted):
        return [name for name, component in layout["components"].items() if component["master"] in wanted]

    # Die areas
    for start, eco in ((start_lane, eco_lane), (start_top, eco_top)):
        report.item(start["die"] == eco["die"], f"{start['design']} die {die_text(start)} "
                    + ("unchanged" if start["die"] == eco["die"] else f"became {die_text(eco)}"))

    # Memories inside the lane, and any of the top's own
    print(f"memories of {lane} ({', '.join(sorted(masters))}):", flush=True)
    per_lane, lane_moves = compare_placement(start_lane, eco_lane, (named(start_lane, masters),
                                                                     named(eco_lane, masters)), "memory", report)
    own = named(start_top, masters)
    own_moves = []
    if own or named(eco_top, masters):
        print(f"memories of {top} itself:", flush=True)
        _, own_moves = compare_placement(start_top, eco_top, (own, named(eco_top, masters)), "memory", report)

    # Lane instances in the top
    print(f"{lane} instances in {top}:", flush=True)
    lanes, lane_instance_moves = compare_placement(start_top, eco_top, (named(start_top, {lane}),
                                                                        named(eco_top, {lane})), lane, report)
    total = per_lane * lanes + len(own)
    moved = len(lane_moves) + len(own_moves)
    report.item(total == arguments.memories and not (moved or lane_instance_moves),
                f"memories of the block: {per_lane} a lane x {lanes} lanes"
                + (f" + {len(own)} of the top" if own else "") + f" = {total}, {arguments.memories} expected, with "
                f"memories moved {moved}, lanes moved {len(lane_instance_moves)}")

    # Pins
    lane_pins = compare_pins(start_lane, eco_lane, f"{lane} pins in its DEF", report)
    top_pins = compare_pins(start_top, eco_top, f"{top} pins", report)
    abstract = None
    if arguments.start_lef or arguments.eco_lef:
        if not (arguments.start_lef and arguments.eco_lef):
            raise ReadError("give both abstracts, the start's and the ECO'd one, or neither")
        abstract = compare_abstracts(arguments.start_lef, arguments.eco_lef, lane, report)
    else:
        print("note: no abstracts given, so the lane's LEF pins are not compared", flush=True)
    report.figures.update({"lane": lane, "top": top, "memories_per_lane": per_lane, "lanes": lanes,
                           "memories_of_top": len(own), "memories": total, "memories_expected": arguments.memories,
                           "memories_moved": len(lane_moves) + len(own_moves), "lanes_moved": len(lane_instance_moves),
                           "lane_pins": len(start_lane["pins"]), "lane_pins_changed": len(lane_pins),
                           "top_pins": len(start_top["pins"]), "top_pins_changed": len(top_pins),
                           "abstract_pins_changed": abstract})


# Latency from the sign-off bench

LATENCY_FIGURES = ["bench_latency_cycles", "bench_min_latency_cycles", "bench_max_latency_cycles"]
UPDATE_FIGURES = ["bench_update_latency_cycles", "bench_min_update_latency_cycles", "bench_max_update_latency_cycles"]


def read_bench(path):
    if not os.path.isfile(path):
        raise ReadError(f"missing sign-off report {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise ReadError(f"{path}: not JSON ({error})")
    bench = report.get("checks", {}).get("bench")
    if "bench" in report.get("not_run", []) or not isinstance(bench, dict):
        raise ReadError(f"{path}: the bench was not run (verdict {report.get('verdict', 'none')})")
    figures = dict(report.get("figures", {}))
    figures.update(bench.get("figures", {}))
    values = {}
    for name in LATENCY_FIGURES + UPDATE_FIGURES:
        if name not in figures:
            raise ReadError(f"{path}: no figure {name}")
        value = figures[name]["value"] if isinstance(figures[name], dict) else figures[name]
        if not isinstance(value, (int, float)) or value != int(value):
            raise ReadError(f"{path}: {name} is {value!r}, not a whole number of cycles")
        values[name] = int(value)
    gatesim = report.get("checks", {}).get("gatesim", {}).get("status", "not run")
    return report.get("name", "?"), bench.get("status", "none"), values, gatesim


def read_recorded(path, name):
    """Recorded latencies of a level from the table of sign-off figures."""
    if not os.path.isfile(path):
        raise ReadError(f"missing table of recorded figures {path}")
    rows = {}
    with open(path) as handle:
        head = handle.readline().strip().split(",")
        if head[:3] != ["name", "figure", "value"]:
            raise ReadError(f"{path}: the head is {head}, not name,figure,value")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 3:
                raise ReadError(f"{path}:{number}: unread row {line.strip()}")
            if fields[0] == name:
                rows[fields[1]] = fields[2]
    recorded = {}
    for kind, figure in (("latency", "bench_latency_cycles"), ("update latency", "bench_update_latency_cycles")):
        if figure not in rows:
            raise ReadError(f"{path} records no {figure} for {name}")
        value = float(rows[figure])
        if value != int(value):
            raise ReadError(f"{path}: {figure} of {name} is {rows[figure]}, not a whole number of cycles")
        recorded[kind] = int(value)
    return recorded


def check_latency(arguments, report):
    start_name, start_status, start, _ = read_bench(arguments.start)
    eco_name, eco_status, eco, gatesim = read_bench(arguments.eco)
    runs = (("start", start_name, start_status, start), ("ECO'd", eco_name, eco_status, eco))
    for label, name, status, values in runs:
        print(f"{label} {name}: bench {status}, latency {values['bench_latency_cycles']} cycles ("
              f"{values['bench_min_latency_cycles']} to {values['bench_max_latency_cycles']}), update latency "
              f"{values['bench_update_latency_cycles']} cycles ({values['bench_min_update_latency_cycles']} to "
              f"{values['bench_max_update_latency_cycles']})", flush=True)
    print(f"note: the bench figures come from the RTL runs; the ECO'd report's gate-level runs, which compare every "
          f"output cycle on the netlists: {gatesim}", flush=True)

    # Take the expected cycles from the arguments, else from the start report
    expected = {}
    for kind, names, given in (("latency", LATENCY_FIGURES, arguments.latency),
                               ("update latency", UPDATE_FIGURES, arguments.update_latency)):
        if given is not None:
            expected[kind] = (given, "given")
        elif start[names[0]] == start[names[1]] == start[names[2]]:
            expected[kind] = (start[names[0]], "from the start report")
        else:
            raise ReadError(f"the start report's {kind} spreads from {start[names[1]]} to {start[names[2]]} cycles, "
                            f"so no single expected figure can be taken from it")
        print(f"expected {kind}: {expected[kind][0]} cycles, {expected[kind][1]}", flush=True)

    # Hold the expected cycles to the recorded first sign-off too, where given
    if arguments.recorded:
        recorded = read_recorded(arguments.recorded, start_name)
        for kind in expected:
            report.item(recorded[kind] == expected[kind][0],
                        f"{kind} recorded for {start_name} in {arguments.recorded}: {recorded[kind]} cycles, "
                        f"{expected[kind][0]} expected")

    report.item(start_status == "pass" and eco_status == "pass",
                f"bench status: start {start_status}, ECO'd {eco_status}")
    for kind, names in (("latency", LATENCY_FIGURES), ("update latency", UPDATE_FIGURES)):
        cycles = expected[kind][0]
        for label, values in (("start", start), ("ECO'd", eco)):
            found = [values[name] for name in names]
            report.item(all(value == cycles for value in found),
                        f"{label} {kind} {found[0]} cycles ({found[1]} to {found[2]}), {cycles} expected")
    report.figures.update({"start_report": arguments.start, "eco_report": arguments.eco,
                           "expected_latency_cycles": expected["latency"][0],
                           "expected_update_latency_cycles": expected["update latency"][0],
                           "start": start, "eco": eco, "eco_gatesim": gatesim})


def main():
    parser = argparse.ArgumentParser(description="Holds an ECO'd layout to the conditions of its ECO.")
    commands = parser.add_subparsers(dest="check", required=True)

    banned = commands.add_parser("banned", help="no banned instance at any level, the lanes inside the top included")
    banned.add_argument("--banned", required=True, help="banned cells, one a line, '#' comments")
    banned.add_argument("--lane-def", required=True)
    banned.add_argument("--top-def", required=True)
    banned.add_argument("--cell-lef", action="append", default=[],
                        help="the kit's cell LEFs, to make sure that every banned name is a cell")

    changes = commands.add_parser("changes", help="instances changed beside one-for-one swaps of banned cells")
    changes.add_argument("--banned", required=True)
    changes.add_argument("--start", required=True, help="DEF of the level before the ECO")
    changes.add_argument("--eco", required=True, help="DEF of the level after the ECO")
    changes.add_argument("--limit", type=float, default=CHANGE_LIMIT_PCT, help="percent of the base")

    all_changes = commands.add_parser("all-changes", help="every instance changed, banned-cell swaps included")
    all_changes.add_argument("--start", required=True, help="DEF of the level before the ECO, the base")
    all_changes.add_argument("--eco", required=True, help="DEF of the level after the ECO")
    all_changes.add_argument("--limit", type=float, default=FUNCTIONAL_CHANGE_LIMIT_PCT, help="percent of the base")
    all_changes.add_argument("--physical-pattern", default=PHYSICAL_PATTERN,
                             help="masters of filler, decap and tap cells, left out of the judged count")
    all_changes.add_argument("--show", type=int, default=40, help="changes printed of each kind; the JSON lists all")

    scan = commands.add_parser("scan", help="every sequential cell a scan flop on a whole chain, or listed")
    scan.add_argument("--level", required=True, choices=sorted(floorplan.TARGETS))
    scan.add_argument("--def", dest="def_file", required=True, help="DEF of the level, with its nets")
    scan.add_argument("--block-lef", action="append", default=[],
                      help="abstracts of the partitions placed in the level; default from its settings")
    scan.add_argument("--liberty", action="append", default=[], help="Liberty files read beside the kit's")
    scan.add_argument("--unscanned", action="append", default=[], metavar="PATTERN=REASON",
                      help="instances left off the chains on purpose, with the reason")

    placement = commands.add_parser("placement", help="memories, lanes and lane pins where they were")
    placement.add_argument("--start-lane-def", required=True)
    placement.add_argument("--eco-lane-def", required=True)
    placement.add_argument("--start-top-def", required=True)
    placement.add_argument("--eco-top-def", required=True)
    placement.add_argument("--start-lef", help="the lane's abstract before the ECO")
    placement.add_argument("--eco-lef", help="the lane's abstract after the ECO")
    placement.add_argument("--memory-masters", nargs="+", default=MEMORY_MASTERS)
    placement.add_argument("--memories", type=int, default=MEMORIES, help="memories in the whole block")

    latency = commands.add_parser("latency", help="bench latencies of the ECO'd sign-off against the start's")
    latency.add_argument("--start", required=True, help="report.json of the start's sign-off")
    latency.add_argument("--eco", required=True, help="report.json of the ECO'd sign-off")
    latency.add_argument("--latency", type=int, help="expected sample-to-output latency in cycles")
    latency.add_argument("--update-latency", type=int, help="expected update latency in cycles")
    latency.add_argument("--recorded", help="table of the first sign-off's recorded figures, held to the expected too")

    for command in (banned, changes):
        command.add_argument("--fill-pattern", default=FILL_PATTERN, help="masters left out as fill and decap")
    for command in (banned, changes, all_changes, scan, placement, latency):
        command.add_argument("--json", required=True, help="where to write the check's figures")
    arguments = parser.parse_args()

    report = Report(arguments.check)
    checks = {"banned": check_banned, "changes": check_changes, "all-changes": check_all_changes,
              "scan": check_scan_chains, "placement": check_placement, "latency": check_latency}
    try:
        checks[arguments.check](arguments, report)
    except (ReadError, floorplan.CheckError, OSError, ValueError, KeyError, TypeError, IndexError, AttributeError,
            StopIteration) as error:
        return report.finish(arguments.json, f"{type(error).__name__}: {error}" if not isinstance(error, ReadError)
                             else str(error))
    return report.finish(arguments.json)


if __name__ == "__main__":
    sys.exit(main())
