#!/usr/bin/env python3
"""Memory timing at the slow and fast corners."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import time
import tkinter
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
START = time.time()

# Table points of the flops, on the kit's grid: the lane's routed flops see
# about 16 ps on their clock and data pins and 2.6 fF on QN at TT
POINTS = {
    "design": {"slew": 20.0, "load": 2.88},
    "centre": {"slew": 40.0, "load": 5.76},
}
APPLIED_POINT = "design"

# Memory instances of the lane, by cell
MEMORY_COUNT = {"fakeregfile_128x64": 2, "fakeram_256x64": 2}

MODES = ("func", "shift")
CHECKS = {"SS": "setup", "FF": "hold"}


def say(text):
    print(f"memory: [{time.time() - START:.0f} s] {text}", flush=True)


class Failure(Exception):
    pass


# Kit settings

def read_kit():
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{os.path.join(ROOT, 'flow/settings/kit.tcl')}}}")
    kit = {"seq": {}, "macro_libs": list(tcl.splitlist(tcl.eval("set ::macro_libs")))}
    suffixes = dict(zip(*[iter(tcl.splitlist(tcl.eval("set ::vt_suffixes")))] * 2))
    kit["suffix"] = {vt: suffix for suffix, vt in suffixes.items()}
    flop_map = tcl.splitlist(tcl.eval("set ::scan_flop_map"))
    kit["plain_flops"] = list(flop_map[0::2])
    kit["scan_flops"] = list(flop_map[1::2])
    for corner in ("SS", "TT", "FF"):
        for path in tcl.splitlist(tcl.eval(f"set ::corner_libs({corner})")):
            match = re.search(r"_SEQ_(\w+?)_" + corner + r"_", os.path.basename(path))
            if match:
                kit["seq"][(match.group(1), corner)] = path
    for vt in kit["suffix"]:
        for corner in ("SS", "TT", "FF"):
            if (vt, corner) not in kit["seq"]:
                raise Failure(f"no sequential library for {vt} at {corner} in flow/settings/kit.tcl")
    return kit


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(text, where):
    """Groups and attributes of a piece of Liberty."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)
    top = Group("root", [])
    stack = [top]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{where}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes.setdefault(name, []).append(unquote(value))
            index += 3
        elif following == "(":
            close = tokens.index(")", index + 2)
            args = [unquote(item) for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                index = close + 1
        else:
            raise Failure(f"{where}: unparsed Liberty near {' '.join(tokens[index:index + 6])!r}")
    if len(stack) != 1:
        raise Failure(f"{where}: unbalanced braces")
    return top


def block_end(text, brace):
    """Index just past the brace that closes the one at index brace."""
    depth = 0
    for match in re.finditer(r"[{}]", text[brace:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return brace + match.end()
    raise Failure("unbalanced braces")


def read_cells(path, names):
    """The named cells of a library, with the library's table templates."""
    text = open(path).read()
    units = (re.search(r'time_unit\s*:\s*"([^"]+)"', text), re.search(r"capacitive_load_unit\s*\(([^)]*)\)", text))
    if not all(units) or units[0].group(1) != "1ps" or units[1].group(1).replace(" ", "") != "1,ff":
        raise Failure(f"{path}: units are not ps and fF")
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", match.group(2)))
        templates[match.group(1)] = [variables.get("variable_1"), variables.get("variable_2")]
    cells = {}
    for name in names:
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
        if not match:
            raise Failure(f"{path}: no cell {name}")
        end = block_end(text, match.end() - 1)
        cells[name] = parse_liberty(text[match.start():end], f"{path}: {name}").groups[0]
    return cells, templates


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def table_at(table, templates, point, where):
    """The table's value at a grid point, which must be on the table's own indices."""
    variables = templates.get(table.args[0] if table.args else "")
    if not variables:
        raise Failure(f"{where}: unknown template {table.args}")
    wanted = {
        "input_net_transition": point["slew"],
        "constrained_pin_transition": point["slew"],
        "related_pin_transition": point["slew"],
        "total_output_net_capacitance": point["load"],
    }
    if "values" not in table.attributes or "index_1" not in table.attributes:
        raise Failure(f"{where}: table without values or indices")
    rows = [numbers(item) for item in table.attributes["values"][0]]
    position = []
    for axis, variable in enumerate(variables):
        if variable is None:
            continue
        index = numbers(table.attributes[f"index_{axis + 1}"][0][0])
        target = wanted.get(variable)
        if target is None:
            raise Failure(f"{where}: table variable {variable} has no point")
        found = [i for i, value in enumerate(index) if abs(value - target) < 1e-9]
        if not found:
            raise Failure(f"{where}: {variable} {target} is not on the table's index {index}")
        position.append(found[0])
    if len(position) == 1:
        return rows[0][position[0]] if len(rows) == 1 else rows[position[0]][0]
    return rows[position[0]][position[1]]


def flop_figures(cell, templates, point, where):
    """Clock-to-output (mean of rise and fall), output transition and the D pin's worst setup and hold, in ps."""
    figures = {}
    pins = {group.args[0]: group for group in cell.find("pin")}
    output = pins.get("QN") or pins.get("Q")
    arcs = [arc for arc in output.find("timing")
            if arc.attribute("related_pin") == "CLK" and arc.attribute("timing_type") == "rising_edge"]
    if len(arcs) != 1:
        raise Failure(f"{where}: {len(arcs)} clock-to-output arcs")
    tables = {table.kind: table_at(table, templates, point, where) for table in arcs[0].groups}
    figures["clock_to_output"] = (tables["cell_rise"] + tables["cell_fall"]) / 2
    figures["transition"] = (tables["rise_transition"] + tables["fall_transition"]) / 2
    for check in ("setup", "hold"):
        values = []
        for arc in pins["D"].find("timing"):
            if arc.attribute("timing_type") == f"{check}_rising":
                values += [table_at(table, templates, point, where) for table in arc.groups
                           if table.kind in ("rise_constraint", "fall_constraint")]
        if not values:
            raise Failure(f"{where}: no {check} arc on D")
        figures[check] = max(values)
    return figures


def measure_flops(kit, out):
    """Corner ratios of the flops, written to flop_ratios.csv and .json."""
    rows = []
    for vt, suffix in kit["suffix"].items():
        names = [f"{flop}{suffix}" for flop in kit["scan_flops"] + kit["plain_flops"]]
        by_corner = {}
        for corner in ("TT", "SS", "FF"):
            by_corner[corner] = read_cells(kit["seq"][(vt, corner)], names)
        for name in names:
            for point_name, point in POINTS.items():
                row = {"cell": name, "vt": vt, "scan": name.startswith(tuple(kit["scan_flops"])), "point": point_name,
                       "slew_ps": point["slew"], "load_ff": point["load"]}
                for corner in ("TT", "SS", "FF"):
                    cells, templates = by_corner[corner]
                    figures = flop_figures(cells[name], templates, point, f"{name} {corner}")
                    for key, value in figures.items():
                        row[f"{key}_{corner}"] = value
                for key in ("clock_to_output", "transition", "setup", "hold"):
                    typical = row[f"{key}_TT"]
                    for corner in ("SS", "FF"):
                        # A ratio of constraints near zero or below says nothing about scaling
                        usable = typical > 1.0 and row[f"{key}_{corner}"] > 0
                        row[f"{key}_{corner}_ratio"] = row[f"{key}_{corner}"] / typical if usable else None
                rows.append(row)
    say(f"read {len(rows) // len(POINTS)} flops of {len(kit['suffix'])} thresholds at TT, SS and FF")

    # Apply the pessimistic ratio of the scan flops at the design's point.
    # Their hold constraints are a few ps at every corner, so one cell's ratio
    # says little, and the hold ratio is taken from the sums over all of them.
    chosen = [row for row in rows if row["scan"] and row["point"] == APPLIED_POINT]
    rules = {
        "SS": {"clock_to_output": ("clock_to_output_SS_ratio", max), "setup": ("setup_SS_ratio", max)},
        "FF": {"clock_to_output": ("clock_to_output_FF_ratio", min)},
    }
    applied = {}
    for corner, items in rules.items():
        applied[corner] = {}
        for item, (key, pick) in items.items():
            values = [row[key] for row in chosen if row[key] is not None]
            if len(values) != len(chosen):
                raise Failure(f"{key}: {len(chosen) - len(values)} scan flops have no usable ratio")
            applied[corner][item] = pick(values)
    hold_typical = sum(row["hold_TT"] for row in chosen)
    if hold_typical <= 0:
        raise Failure(f"the scan flops' hold constraints add up to {hold_typical:.1f} ps at TT")
    applied["FF"]["hold"] = sum(row["hold_FF"] for row in chosen) / hold_typical

    columns = list(rows[0].keys())
    with open(os.path.join(out, "flop_ratios.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    json.dump({"points": POINTS, "applied_point": APPLIED_POINT, "applied": applied, "flops": rows},
              open(os.path.join(out, "flop_ratios.json"), "w"), indent=1)

    print(f"{'cell':26} {'point':7} {'clk-to-QN TT/SS/FF ps':>23} {'SS/TT':>6} {'FF/TT':>6}"
          f" {'setup TT/SS ps':>15} {'SS/TT':>6} {'hold TT/FF ps':>14} {'FF/TT':>6}")
    for row in rows:
        if not row["scan"]:
            continue
        ratio = lambda key: f"{row[key]:6.3f}" if row[key] is not None else "   n/a"
        print(f"{row['cell']:26} {row['point']:7}"
              f" {row['clock_to_output_TT']:7.1f}{row['clock_to_output_SS']:8.1f}{row['clock_to_output_FF']:8.1f}"
              f" {ratio('clock_to_output_SS_ratio')} {ratio('clock_to_output_FF_ratio')}"
              f" {row['setup_TT']:7.1f}{row['setup_SS']:8.1f} {ratio('setup_SS_ratio')}"
              f" {row['hold_TT']:6.1f}{row['hold_FF']:8.1f} {ratio('hold_FF_ratio')}", flush=True)
    for point_name in POINTS:
        for group, label in ((True, "scan flops"), (False, "plain flops")):
            subset = [row for row in rows if row["scan"] == group and row["point"] == point_name]
            spans = []
            for key in ("clock_to_output_SS_ratio", "clock_to_output_FF_ratio", "setup_SS_ratio", "hold_FF_ratio"):
                values = [row[key] for row in subset if row[key] is not None]
                spans.append(f"{key.replace('_ratio', '')} {min(values):.3f} to {max(values):.3f}" if values
                             else f"{key.replace('_ratio', '')} n/a")
            say(f"{label} at the {point_name} point: " + ", ".join(spans))
    say(f"applied at SS: clock-to-output x{applied['SS']['clock_to_output']:.3f}, setup x{applied['SS']['setup']:.3f};"
        f" at FF: clock-to-output x{applied['FF']['clock_to_output']:.3f}, hold x{applied['FF']['hold']:.3f}")
    return applied


# Scaled memory views

SCALED_TABLES = {
    "rising_edge": ("cell_rise", "cell_fall", "rise_transition", "fall_transition"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "hold_rising": ("rise_constraint", "fall_constraint"),
}


def scale_values(body, factor):
    """The values(...) of a table body with every number multiplied."""
    match = re.search(r"\bvalues\s*\(", body)
    if not match:
        raise Failure("table without values")
    close = body.index(")", match.end())
    inside = re.sub(r'"([^"]*)"',
                    lambda quoted: '"' + ", ".join(f"{value * factor:.6g}" for value in numbers(quoted.group(1))) + '"',
                    body[match.end():close])
    return body[:match.end()] + inside + body[close:]


def write_scaled(source, target, factors, note):
    """A copy of a memory library with the arcs of each timing type in factors scaled."""
    text = open(source).read()
    pieces = []
    position = 0
    counts = {}
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        end = block_end(text, match.end() - 1)
        arc = text[match.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        kind = kind.group(1) if kind else "combinational"
        factor = factors.get(kind)
        if factor is not None:
            out = []
            last = 0
            for table in re.finditer(r"\b(\w+)\s*\([^()]*\)\s*\{", arc):
                if table.group(1) not in SCALED_TABLES[kind]:
                    continue
                table_end = block_end(arc, table.end() - 1)
                out.append(arc[last:table.start()])
                out.append(scale_values(arc[table.start():table_end], factor))
                last = table_end
                counts[kind] = counts.get(kind, 0) + 1
            out.append(arc[last:])
            arc = "".join(out)
        pieces.append(text[position:match.start()])
        pieces.append(arc)
        position = end
    pieces.append(text[position:])
    with open(target, "w") as handle:
        handle.write(f"/* Generated by scripts/memory_corners.py from {source}.\n   {note}\n"
                     f"   An estimate from the kit's flop ratios, not a characterized view. */\n")
        handle.write("".join(pieces))
    return counts


def verify_scaled(source, target, factors):
    """Every table of the copy equals the source's, scaled where it must be."""
    original = parse_liberty(open(source).read(), source)
    scaled = parse_liberty(open(target).read(), target)

    def tables(root):
        found = []

        def walk(group, path, kind):
            for child in group.groups:
                child_kind = child.attribute("timing_type", kind) if child.kind == "timing" else kind
                child_path = path + [f"{child.kind}({','.join(child.args)})"]
                if "values" in child.attributes:
                    found.append(("/".join(child_path), child_kind, child.kind, child.attributes["values"][0]))
                walk(child, child_path, child_kind)
        walk(root, [], None)
        return found

    before, after = tables(original), tables(scaled)
    if [item[0] for item in before] != [item[0] for item in after]:
        raise Failure(f"{target}: its tables differ from {source}")
    changed = 0
    for (path, kind, table, old), (_, _, _, new) in zip(before, after):
        factor = factors.get(kind) if table in SCALED_TABLES.get(kind, ()) else None
        expected = [value * (factor or 1.0) for row in old for value in numbers(row)]
        got = [value for row in new for value in numbers(row)]
        if len(expected) != len(got) or any(abs(a - b) > 1e-5 * max(1.0, abs(a)) for a, b in zip(expected, got)):
            raise Failure(f"{target}: {path} is not the source scaled by {factor or 1.0}")
        changed += factor is not None
    return changed


def scale_memories(kit, applied, out):
    """SS and FF copies of the memory views, in libs/SS and libs/FF."""
    folders = {}
    for corner, factors_named in applied.items():
        factors = {"rising_edge": factors_named["clock_to_output"]}
        if corner == "SS":
            factors["setup_rising"] = factors_named["setup"]
        else:
            factors["hold_rising"] = factors_named["hold"]
        note = (f"{corner}-like: clock-to-output delay and transition x{factors['rising_edge']:.4f}, " +
                (f"setup x{factors['setup_rising']:.4f}" if corner == "SS" else f"hold x{factors['hold_rising']:.4f}"))
        folder = os.path.join(out, "libs", corner)
        os.makedirs(folder, exist_ok=True)
        folders[corner] = []
        for source in kit["macro_libs"]:
            target = os.path.join(folder, os.path.basename(source))
            counts = write_scaled(source, target, factors, note)
            changed = verify_scaled(source, target, factors)
            if changed == 0 or changed != sum(counts.values()):
                raise Failure(f"{target}: {changed} tables scaled, {sum(counts.values())} expected")
            say(f"wrote {os.path.relpath(target, ROOT)}: {note}, "
                + ", ".join(f"{count} {kind} tables" for kind, count in sorted(counts.items())))
            folders[corner].append(target)
    return folders


def override_ratios(path):
    """Ratios from a file in place of the measured ones, as in a test case."""
    given = json.load(open(path))
    try:
        return {"SS": {"clock_to_output": float(given["SS"]["clock_to_output"]), "setup": float(given["SS"]["setup"])},
                "FF": {"clock_to_output": float(given["FF"]["clock_to_output"]), "hold": float(given["FF"]["hold"])}}
    except (KeyError, TypeError, ValueError) as error:
        raise Failure(f"{path}: unread ratios ({error})")


def memory_constraints(paths):
    """The largest setup and hold of each input pin group of the memories, in ps."""
    found = {}
    for path in paths:
        library = parse_liberty(open(path).read(), path).groups[0]
        unit = library.attribute("time_unit")
        scale = {"1ns": 1000.0, "1ps": 1.0}.get(unit)
        if scale is None:
            raise Failure(f"{path}: time unit {unit}")
        for cell in library.find("cell"):
            for pin in cell.find("pin") + cell.find("bus"):
                for arc in pin.find("timing"):
                    kind = arc.attribute("timing_type")
                    if kind not in ("setup_rising", "hold_rising"):
                        continue
                    values = [value for table in arc.groups if "values" in table.attributes
                              for row in table.attributes["values"][0] for value in numbers(row)]
                    entry = found.setdefault((cell.args[0], pin.args[0]), {})
                    entry[kind.split("_")[0]] = max(values) * scale
    return found


# Timing sessions

def run_session(arguments, label, mode, corner, libs, out):
    stem = f"{label}_{mode}_{corner}"
    log = os.path.join(out, "sta", f"{stem}.log")
    spef = os.path.join(arguments.spef_dir, f"{corner}.spef") if arguments.spef_dir else ""
    environment = dict(os.environ,
                       MEMORY_MODE=mode, MEMORY_CORNER=corner, MEMORY_NETLIST=arguments.netlist, MEMORY_SPEF=spef,
                       MEMORY_LIBS=" ".join(libs), MEMORY_OUT=os.path.join(out, "sta"), MEMORY_LABEL=label,
                       MEMORY_EXPECT=" ".join(f"{name} {count}" for name, count in MEMORY_COUNT.items()),
                       MEMORY_EXTRA_SDC=arguments.extra_sdc or "", MEMORY_SDC_DIR=arguments.constraints,
                       MEMORY_PERIOD=arguments.period or "",
                       MEMORY_PATHS="\n".join("\t".join(path) for path in arguments.path))
    command = ["sta", "-no_init", "-exit", "-threads", "1", os.path.join(ROOT, "scripts/memory_corners.tcl")]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = f"not started ({error})"
    return stem, code, log


def read_session(stem, code, log, check, path_names):
    """Results of one session; any unread line, error or missing item is a failure."""
    groups, ports, paths, problems, notes = [], {}, {}, [], []
    done = False
    text = open(log).read() if os.path.isfile(log) else ""
    for line in text.splitlines():
        if line.startswith("Error") or line.startswith("memory: FAIL"):
            problems.append(line)
        if not line.startswith("memory: "):
            continue
        fields = line[len("memory: "):].split("\t")
        if fields[0] == "group" and len(fields) == 13:
            _, instance, cell, group, direction, pins, timed, constant, slack, failing, start, end, tied = fields
            try:
                groups.append({"instance": instance, "cell": cell, "group": group, "direction": direction,
                               "pins": int(pins), "timed": int(timed), "constant": int(constant),
                               "slack": float(slack) if slack != "none" else None, "failing": int(failing),
                               "start": start, "end": end, "tied": tied, "check": check})
            except ValueError:
                problems.append(f"unread line: {line}")
        elif fields[0] == "path" and len(fields) == 7:
            _, name, slack, count, failing, start, end = fields
            try:
                paths[name] = {"slack": float(slack), "endpoints": int(count), "failing": int(failing),
                               "start": start, "end": end, "check": check}
            except ValueError:
                problems.append(f"unread line: {line}")
        elif fields[0] == "ports" and len(fields) == 4:
            try:
                ports[fields[1]] = (int(fields[2]), fields[3])
            except ValueError:
                problems.append(f"unread line: {line}")
        elif fields[0] == "done" and len(fields) == 1:
            done = True
        elif fields[0].startswith(("FAIL:", "[")):
            notes.append(line)
        else:
            problems.append(f"unread line: {line}")
    if code != 0:
        problems.append(f"sta ended with {code}")
    if not done:
        problems.append("the session did not finish")
    if done and not groups:
        problems.append("no memory pin group reported")
    for group in groups:
        if group["timed"] + group["constant"] != group["pins"]:
            problems.append(f"{group['instance']} {group['group']}: only {group['timed']} of {group['pins']} pins "
                            f"timed and {group['constant']} constant")
    for way in ("into", "out"):
        if way not in ports and done:
            problems.append(f"no port count {way}")
    for name in path_names:
        if name not in paths and done:
            problems.append(f"no result for the path {name}")
    return {"stem": stem, "groups": groups, "ports": ports, "paths": paths, "problems": problems, "notes": notes}


def main():
    parser = argparse.ArgumentParser(
        description="Scales the typical memory views by the kit's flop corner ratios and times every memory pin "
                    "of the routed lane at SS (setup) and FF (hold), in both modes, against the unscaled views.")
    parser.add_argument("--netlist", default="build/signoff/bgcal_lane/layout/final.v")
    parser.add_argument("--spef-dir", default="build/signoff/bgcal_lane/parasitics",
                        help="folder of SS.spef and FF.spef; give '' only with --no-parasitics")
    parser.add_argument("--no-parasitics", action="store_true", help="time without parasitics, as an estimate")
    parser.add_argument("--out", default="build/memory_corners")
    parser.add_argument("--ratios", help="JSON of ratios to apply in place of the measured ones")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CHECKS))
    parser.add_argument("--no-baseline", action="store_true", help="leave out the sessions with the unscaled views")
    parser.add_argument("--extra-sdc", help="constraints read after the mode's own, as in a test case")
    parser.add_argument("--constraints", default="constraints/bgcal_lane",
                        help="the lane's constraints folder, with MODE.sdc and MODE_case.sdc")
    parser.add_argument("--period", help="the functional sclk period in ns that the constraints must give")
    parser.add_argument("--path", nargs=3, action="append", default=[], metavar=("NAME", "PINS", "ENDPOINTS"),
                        help="also time the worst path through the memory pins PINS to an endpoint matching the "
                             "pattern ENDPOINTS, and report it under NAME")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    out = arguments.out
    os.makedirs(os.path.join(out, "sta"), exist_ok=True)
    modes = [mode for mode in arguments.modes.split(",") if mode]
    corners = [corner for corner in arguments.corners.split(",") if corner]
    failures = []
    try:
        if not set(modes) <= set(MODES) or not modes:
            raise Failure(f"modes {modes}, not among {MODES}")
        if not set(corners) <= set(CHECKS) or not corners:
            raise Failure(f"corners {corners}, not among {list(CHECKS)}")
        if arguments.no_parasitics == bool(arguments.spef_dir):
            raise Failure("give either --spef-dir or --no-parasitics")
        if not arguments.jobs or arguments.jobs > 4:
            raise Failure("--jobs must be 1 to 4")
        if arguments.period is not None:
            try:
                if float(arguments.period) <= 0:
                    raise ValueError
            except ValueError:
                raise Failure(f"--period {arguments.period} is not a period in ns")
        for name, pins, endpoints in arguments.path:
            if not name or any(re.search(r"[\t\n]", item) for item in (name, pins, endpoints)):
                raise Failure(f"--path {name!r} {pins!r} {endpoints!r}: no name, or a tab or line break in it")
        needed = [arguments.netlist] + [os.path.join(arguments.constraints, f"{mode}{kind}.sdc") for mode in modes
                                        for kind in ("", "_case")]
        needed += [os.path.join(arguments.spef_dir, f"{corner}.spef") for corner in corners if arguments.spef_dir]
        needed += [arguments.extra_sdc] if arguments.extra_sdc else []
        for path in needed:
            if not os.path.isfile(path):
                raise Failure(f"missing {path}")

        # Measure the flops' ratios and scale the memory views
        kit = read_kit()
        applied = measure_flops(kit, out)
        if arguments.ratios:
            applied = override_ratios(arguments.ratios)
            say(f"note: ratios from {arguments.ratios} replace the measured ones: {applied}")
        json.dump(applied, open(os.path.join(out, "applied_ratios.json"), "w"), indent=1)
        scaled = scale_memories(kit, applied, out)
    except (Failure, OSError, tkinter.TclError) as error:
        print(f"memory: FAIL: {error}", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1

    # Time every memory pin, one mode and corner a session
    labels = ["scaled"] if arguments.no_baseline else ["baseline", "scaled"]
    sessions = [(label, mode, corner) for label in labels for mode in modes for corner in corners]
    say(f"{len(sessions)} sessions, {arguments.jobs} side by side: "
        f"{arguments.netlist}, {'parasitics from ' + arguments.spef_dir if arguments.spef_dir else 'no parasitics'}")
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(run_session, arguments, label, mode, corner,
                               kit["macro_libs"] if label == "baseline" else scaled[corner], out): (label, mode, corner)
                   for label, mode, corner in sessions}
        for future, key in futures.items():
            stem, code, log = future.result()
            results[key] = read_session(stem, code, log, CHECKS[key[2]], [path[0] for path in arguments.path])
            problems = results[key]["problems"]
            say(f"{stem}: {'done' if not problems else 'FAIL, ' + '; '.join(problems[:3])} ({log})")
            failures += [f"{stem}: {problem}" for problem in problems]

    # Tabulate the worst slack of each pin group
    constraints = memory_constraints(kit["macro_libs"])
    rows = {}
    for (label, mode, corner), result in results.items():
        for group in result["groups"]:
            key = (group["instance"], group["group"], group["direction"])
            rows.setdefault(key, {"cell": group["cell"]})[(label, mode, corner)] = group
    table = os.path.join(out, "slack.csv")
    handle = open(table, "w", newline="")
    writer = csv.writer(handle)
    writer.writerow(["instance", "cell", "group", "direction", "views", "mode", "check", "slack_ps",
                     "failing_endpoints", "pins", "timed", "constant", "start", "end"])
    print(f"\n{'instance':22} {'group':10} {'way':4}" + "".join(
        f" {mode + ' ' + CHECKS[corner]:>17}" for mode in modes for corner in corners)
        + f" {'ratio limit':>12}", flush=True)
    print(f"{'':38}" + "".join(f" {'base':>8} {'scaled':>8}" for _ in modes for _ in corners)
          + f" {'setup':>6}{'hold':>6}", flush=True)
    passed = 0
    for key in sorted(rows):
        instance, group_name, direction = key
        cells = []
        for mode in modes:
            for corner in corners:
                for label in ("baseline", "scaled"):
                    group = rows[key].get((label, mode, corner))
                    if group is None:
                        cells.append(f"{'-' if label not in labels else 'none':>8}")
                        if label in labels:
                            failures.append(f"{instance} {group_name}: no result with the {label} views, {mode} "
                                            f"mode, {CHECKS[corner]} at {corner}")
                        continue
                    slack = group["slack"]
                    writer.writerow([instance, rows[key]["cell"], group_name, direction, label, mode, group["check"],
                                     "" if slack is None else f"{slack:.1f}", group["failing"], group["pins"],
                                     group["timed"],
                                     group["constant"], group["start"], group["end"]])
                    cells.append(f"{'const' if slack is None else f'{slack:.1f}':>8}")
                    if slack is not None and slack < 0:
                        failures.append(f"{label} views, {mode} mode, {group['check']} at {corner}: {instance} "
                                        f"{group_name} misses by {-slack:.1f} ps, {group['start']} to {group['end']}, "
                                        f"{group['failing']} failing endpoints")
                    elif slack is not None:
                        passed += 1

        # Give the ratio of an input's setup or hold at which its worst path
        # fails. The memories' constraints are flat tables, so the slack moves
        # by the typical constraint for every unit of the ratio.
        limits = []
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            typical = constraints.get((rows[key]["cell"], group_name), {}).get(check)
            slacks = [rows[key][("scaled", mode, corner)]["slack"] for mode in modes
                      if ("scaled", mode, corner) in rows[key]]
            slacks = [slack for slack in slacks if slack is not None]
            if direction == "into" and typical and slacks:
                limit = applied[corner][check] + min(slacks) / typical
                limits.append(f"{limit:6.2f}")
                rows[key][f"{check}_ratio_limit"] = limit
            else:
                limits.append(f"{'':6}")
        print(f"{instance:22} {group_name:10} {direction:4} " + " ".join(cells) + " " + "".join(limits), flush=True)

    # Tabulate each named path
    if arguments.path:
        path_handle = open(os.path.join(out, "paths.csv"), "w", newline="")
        path_writer = csv.writer(path_handle)
        path_writer.writerow(["path", "pins", "endpoints", "views", "mode", "check", "slack_ps", "failing_endpoints",
                              "timed_endpoints", "start", "end"])
        for name, pins, endpoints in arguments.path:
            print(f"\npath {name}: {pins} to {endpoints}", flush=True)
            for (label, mode, corner), result in sorted(results.items()):
                found = result["paths"].get(name)
                if found is None:
                    continue
                slack = found["slack"]
                path_writer.writerow([name, pins, endpoints, label, mode, found["check"], f"{slack:.1f}",
                                      found["failing"], found["endpoints"], found["start"], found["end"]])
                print(f"  {label:8} {mode:5} {found['check']:5} at {corner}: slack {slack:7.1f} ps, {found['failing']} "
                      f"of {found['endpoints']} endpoints failing, worst {found['start']} to {found['end']}", flush=True)
                if slack < 0:
                    failures.append(f"{label} views, {mode} mode, {found['check']} at {corner}: path {name} misses by "
                                    f"{-slack:.1f} ps, {found['start']} to {found['end']}, {found['failing']} failing "
                                    f"endpoints")
                else:
                    passed += 1
        path_handle.close()
    handle.close()
    print(flush=True)

    # Report the lane ports that reach a memory without a register
    crossing = [(key, way, names) for key, result in sorted(results.items())
                for way, (count, names) in sorted(result["ports"].items()) if count]
    for (label, mode, corner), way, names in crossing:
        say(f"note: {label} {mode} {corner}: lane ports {'into' if way == 'into' else 'out of'} the memories without "
            f"a register: {names}")
    if not crossing:
        say(f"no lane port reaches or leaves a memory without a register, in any of the {len(results)} sessions")

    for failure in failures:
        print(f"memory: FAIL: {failure}", flush=True)
    say(f"table in {table}, paths in {os.path.join(out, 'sta')}")
    if not arguments.spef_dir:
        say("note: estimates, since the parasitics are missing")
    print(f"{passed} passed, {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
