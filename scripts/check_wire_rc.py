#!/usr/bin/env python3
"""Wire RC of two extraction rules files."""

import argparse
import csv
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_update import CAP_FACTORS, KitError, routing_layers  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TCL = os.path.join(ROOT, "scripts", "extract_wires.tcl")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOLERANCE = 0.005
LENGTH = 20000
CAP_UNITS = {"PF": 1000.0, "FF": 1.0}
RES_UNITS = {"OHM": 1.0, "KOHM": 1000.0}


def log(text):
    print(f"check_wire_rc: {text}", flush=True)


# Test layout

def wire_set(prefix, layer, origin, across):
    """Victim and two neighbours on one layer, at one and three spacings."""
    width = round(layer["width"] * 1000)
    x0, y0 = origin
    wires = []
    for role, offset in (("victim", 0), ("near", 2 * width), ("far", -4 * width)):
        name = f"{prefix}_{layer['name']}_{role}"
        if layer["direction"] == "HORIZONTAL":
            start, end = (x0, y0 + across + offset), (x0 + LENGTH, y0 + across + offset)
        else:
            start, end = (x0 + across + offset, y0), (x0 + across + offset, y0 + LENGTH)
        wires.append({"net": name, "layer": layer["name"], "width": width, "start": start, "end": end,
                      "structure": prefix})
    return wires


def layout(layers):
    """Wires of every layer alone, and stacked with the layers of equal factor.

    Each layer's alone set sits on its own spot of a diagonal, so no other
    layer lies above or below it. The stacked sets cross one another in one
    square for each run of layers with one factor, so the over, under and
    diagonal tables are read, and every net still keeps one factor.
    """
    by_name = {layer["name"]: layer for layer in layers}
    wires = []
    for index, name in enumerate(LAYERS):
        spot = 5000 + 25000 * index
        wires += wire_set("alone", by_name[name], (spot, spot), 0)
    bands = []
    for name in LAYERS:
        if bands and CAP_FACTORS[bands[-1][-1]] == CAP_FACTORS[name]:
            bands[-1].append(name)
        else:
            bands.append([name])
    for index, band in enumerate(bands):
        origin = (5000, 60000 + 40000 * index)
        for position, name in enumerate(band):
            wires += wire_set("stacked", by_name[name], origin, LENGTH // 2 + 100 * position)
    return wires


def write_def(wires, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN wires ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 250000 250000 ) ;", f"PINS {len(wires)} ;"]
    for wire in wires:
        half = wire["width"] // 2
        lines.append(f"    - {wire['net']} + NET {wire['net']} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"      + LAYER {wire['layer']} ( {-half} {-half} ) ( {half} {half} )"
                     f" + PLACED ( {wire['start'][0]} {wire['start'][1]} ) N ;")
    lines += ["END PINS", f"NETS {len(wires)} ;"]
    for wire in wires:
        (x1, y1), (x2, y2) = wire["start"], wire["end"]
        lines.append(f"    - {wire['net']} ( PIN {wire['net']} )")
        lines.append(f"      + ROUTED {wire['layer']} ( {x1} {y1} ) ( {x2} {y2} ) ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Extraction and SPEF

def extract(openroad, tech_lef, def_path, rules, spef, log_path):
    if not os.path.isfile(rules):
        raise KitError(f"{rules}: no rules file")
    env = dict(os.environ, TECH_LEF=tech_lef, DEF_FILE=def_path, RULES_FILE=rules, SPEF_FILE=spef)
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run([openroad, "-exit", "-no_splash", "-threads", "1", TCL], env=env,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=300)
    except FileNotFoundError:
        raise KitError(f"{openroad}: not found, so nothing was extracted")
    except subprocess.TimeoutExpired:
        raise KitError(f"extraction with {rules} timed out, see {log_path}")
    if result.returncode != 0 or not os.path.isfile(spef):
        raise KitError(f"extraction with {rules} failed, see {log_path}")


def read_spef(path):
    """Total capacitance in fF and resistances in ohm of every net."""
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            where = f"{path}:{number}"
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                if len(tokens) != 3 or tokens[2].upper() not in units:
                    raise KitError(f"{where}: unit not understood: {line.strip()}")
                if keyword == "*C_UNIT":
                    cap_unit = float(tokens[1]) * units[tokens[2].upper()]
                else:
                    res_unit = float(tokens[1]) * units[tokens[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*PORTS":
                section = "ports"
            elif keyword == "*D_NET":
                if cap_unit is None or res_unit is None:
                    raise KitError(f"{where}: net before the units")
                net = names.get(tokens[1], tokens[1])
                nets[net] = {"cap": float(tokens[2]) * cap_unit, "res": []}
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise KitError(f"{where}: {keyword} outside a net")
                section = keyword
            elif keyword == "*END":
                net = section = None
            elif section == "names" and keyword.startswith("*") and len(tokens) == 2:
                names[keyword] = tokens[1]
            elif section == "ports" and len(tokens) == 2 and tokens[1] in ("I", "O", "B"):
                pass
            elif section == "*CONN" and keyword in ("*P", "*I"):
                pass
            elif section == "*CAP" and len(tokens) in (3, 4):
                float(tokens[-1])
            elif section == "*RES" and len(tokens) == 4:
                nets[net]["res"].append(float(tokens[3]) * res_unit)
            elif keyword.startswith("*") and section is None and net is None:
                pass
            else:
                raise KitError(f"{where}: line not understood: {line.strip()}")
    if not nets:
        raise KitError(f"{path}: no net")
    return nets


# Comparison

def compare(wires, old, new, report):
    rows = []
    for wire in wires:
        net = wire["net"]
        if net not in old or net not in new:
            raise KitError(f"net {net} missing from a SPEF file")
        factor = CAP_FACTORS[wire["layer"]]
        old_cap, new_cap = old[net]["cap"], new[net]["cap"]
        if old_cap <= 0.0:
            raise KitError(f"net {net} has no capacitance with the old rules")
        ratio = new_cap / old_cap
        cap_ok = abs(ratio / factor - 1.0) <= TOLERANCE
        res_ok = sorted(old[net]["res"]) == sorted(new[net]["res"]) and old[net]["res"] != []
        rows.append({"net": net, "layer": wire["layer"], "structure": wire["structure"],
                     "old_ff": old_cap, "new_ff": new_cap, "ratio": ratio, "factor": factor,
                     "old_ohm": sum(old[net]["res"]), "new_ohm": sum(new[net]["res"]),
                     "verdict": "pass" if cap_ok and res_ok else
                     "MISS" + ("" if cap_ok else " cap") + ("" if res_ok else " res")})

    print(f"{'net':<22} {'old fF':>8} {'new fF':>8} {'ratio':>7} {'factor':>6} {'old ohm':>9} {'new ohm':>9}  verdict")
    for row in rows:
        print(f"{row['net']:<22} {row['old_ff']:>8.4f} {row['new_ff']:>8.4f} {row['ratio']:>7.4f} "
              f"{row['factor']:>6.2f} {row['old_ohm']:>9.2f} {row['new_ohm']:>9.2f}  {row['verdict']}")
    if report:
        with open(report, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    return [row for row in rows if row["verdict"] != "pass"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="rules file before the change")
    parser.add_argument("--new", required=True, help="rules file after the change")
    parser.add_argument("--tech-lef", default=None, help="default: the kit's under $FLOW_HOME")
    parser.add_argument("--work", default="build/kit/wire_rc")
    parser.add_argument("--report", default=None, help="CSV of every net")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    try:
        tech_lef = args.tech_lef
        if tech_lef is None:
            if "FLOW_HOME" not in os.environ:
                raise KitError("FLOW_HOME is not set and no --tech-lef given")
            tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef",
                                    "asap7_tech_1x_201209.lef")
        if not os.path.isfile(tech_lef):
            raise KitError(f"{tech_lef}: no technology LEF")

        # Write the test layout
        os.makedirs(args.work, exist_ok=True)
        wires = layout(routing_layers(tech_lef))
        def_path = os.path.join(args.work, "wires.def")
        write_def(wires, def_path)
        log(f"{len(wires)} wires of {LENGTH / 1000:g} um on {LAYERS[0]} to {LAYERS[-1]} in {def_path}")

        # Extract with both rules files
        spefs = {}
        for label, rules in (("old", args.old), ("new", args.new)):
            spef = os.path.join(args.work, f"{label}.spef")
            if os.path.exists(spef):
                os.remove(spef)
            log(f"extracting with {rules}")
            extract(args.openroad, tech_lef, def_path, rules, spef, os.path.join(args.work, f"{label}.log"))
            spefs[label] = read_spef(spef)

        # Compare net by net
        misses = compare(wires, spefs["old"], spefs["new"], args.report)
    except (KitError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_wire_rc: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    if misses:
        for row in misses:
            print(f"check_wire_rc: FAIL: {row['net']} ratio {row['ratio']:.4f} against {row['factor']:.2f}, "
                  f"resistance {row['old_ohm']:.2f} to {row['new_ohm']:.2f} ohm", flush=True)
        log(f"{len(misses)} of {len(wires)} nets missed")
        return 1
    log(f"all {len(wires)} nets within {TOLERANCE:.1%} of their layer's factor, resistance unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
