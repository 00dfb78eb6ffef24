#!/usr/bin/env python3
"""Kit late release from the installed kit."""

# Each table of the extraction rules belongs to the layer of the wire being
# extracted (Metal N OVER m, UNDER m, OVER a UNDER b, DIAGUNDER m), whichever
# layer the other plate is on, and the late release gives capacitance per unit
# length of a layer's own wires. Each table therefore takes the factor of its
# own Metal N, so that a wire alone, or among wires of its own factor, changes
# by exactly that factor. Coupling between overlapping wires on two layers is
# read once, from the lower wire's table, and charged to both nets, so an M4
# wire that runs along M3 wires rises by a little more than 8%. That errs on
# the slow side, and no single factor per entry avoids it.
#
# RESOVER rows hold neighbour distances and resistance only and are copied
# unchanged. In every other table a row is distance, coupling, ground and
# resistance, and only the two capacitance columns are scaled.

import argparse
import csv
import glob
import gzip
import os
import re
import sys

# Usable set
THRESHOLD_SUFFIXES = {"LVT": "_ASAP7_75t_L", "RVT": "_ASAP7_75t_R", "SLVT": "_ASAP7_75t_SL"}
CORNERS = ("SS", "TT", "FF")
LIB_VIEW = re.compile(r"_(LVT|RVT|SLVT)_(SS|TT|FF)_")
CELL_LIKE = re.compile(r"\bcell\s*\(")
CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*("?)([A-Za-z_][A-Za-z0-9_]*)\1\s*\)\s*\{?\s*$')
DRIVE_TAIL = re.compile(r"(\d+(?:p\d+)?|p\d+)([A-Za-z]*)$")
HOLD_BUFFER = re.compile(r"^HB\d*$")

# Capacitance factors by layer. Pad is not routed in this design and its
# tables hold only zeros, so it stays as it is, like M8 and M9.
CAP_FACTORS = {
    "M1": 1.12, "M2": 1.12, "M3": 1.12,
    "M4": 1.08, "M5": 1.08, "M6": 1.08, "M7": 1.08,
    "M8": 1.00, "M9": 1.00, "Pad": 1.00,
}

# The flow's layerless wire estimate stands for signal and clock wires that
# run on M1 to M7 alike. It takes the larger factor, so that the estimate is
# never lighter than the extraction that follows it.
WIRE_FACTOR = 1.12

NUMBER = re.compile(r"^[+-]?(\d+\.?\d*|\.\d+)([eE][+-]?\d+)?$")


class KitError(Exception):
    pass


def log(text):
    print(f"kit_update: {text}", flush=True)


# Liberty cell headers

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def strip_comments(line, in_comment):
    kept = []
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return "".join(kept), True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                kept.append(line[position:])
                break
            kept.append(line[position:start] + " ")
            position = start + 2
            in_comment = True
    return "".join(kept), in_comment


def cell_names(path):
    names = []
    in_comment = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_comment or "/*" in line:
                line, in_comment = strip_comments(line, in_comment)
            if "cell" not in line or not CELL_LIKE.search(line):
                continue
            match = CELL_HEADER.match(line)
            if not match:
                raise KitError(f"{path}:{number}: cell header not understood: {line.strip()}")
            names.append(match.group(2))
    if not names:
        raise KitError(f"{path}: no cell header found")
    return names


def lib_view(path):
    match = LIB_VIEW.search(os.path.basename(path))
    if not match:
        raise KitError(f"{path}: file name names no threshold (LVT, RVT, SLVT) and corner (SS, TT, FF)")
    return match.group(1), match.group(2)


def kit_libs(lib_dir):
    paths = sorted(glob.glob(os.path.join(lib_dir, "*.lib")) + glob.glob(os.path.join(lib_dir, "*.lib.gz")))
    paths = [path for path in paths if LIB_VIEW.search(os.path.basename(path))]
    if not paths:
        raise KitError(f"{lib_dir}: no Liberty file of LVT, RVT or SLVT at SS, TT or FF")
    views = {lib_view(path) for path in paths}
    missing = [f"{vt} {corner}" for vt in THRESHOLD_SUFFIXES for corner in CORNERS if (vt, corner) not in views]
    if missing:
        raise KitError(f"{lib_dir}: no Liberty file for {', '.join(missing)}")
    return paths


# Drive strength and family

def split_drive(base):
    """Family, drive and variant of a cell name without its threshold suffix."""
    splits = []
    for position, letter in enumerate(base):
        if letter != "x" or position == 0:
            continue
        match = DRIVE_TAIL.fullmatch(base[position + 1:])
        if match:
            splits.append((base[:position], match.group(1), match.group(2)))
    if len(splits) > 1:
        raise KitError(f"{base}: more than one way to read the drive strength")
    return splits[0] if splits else (base, None, "")


def classify(name):
    """Threshold, family and the reason the cell is banned, or None."""
    for vt, suffix in THRESHOLD_SUFFIXES.items():
        if name.endswith(suffix):
            break
    else:
        raise KitError(f"{name}: no threshold suffix")
    family, drive, _variant = split_drive(name[:-len(suffix)])
    if HOLD_BUFFER.match(family):
        return vt, "HB", "hold buffer"
    if vt == "SLVT" and drive is not None and "p" in drive:
        return vt, family, "fractional drive"
    return vt, family, None


def banned_cells(paths):
    cells = {}
    for path in paths:
        file_vt, _corner = lib_view(path)
        for name in cell_names(path):
            vt, family, reason = classify(name)
            if vt != file_vt:
                raise KitError(f"{path}: cell {name} is not {file_vt}")
            cells[name] = (vt, family, reason)
    return cells


def write_cells(paths, out_dir):
    log(f"reading {len(paths)} Liberty files")
    cells = banned_cells(paths)
    banned = sorted(name for name, (_vt, _family, reason) in cells.items() if reason)
    by_vt = {vt: sum(1 for vt_of, _f, _r in cells.values() if vt_of == vt) for vt in THRESHOLD_SUFFIXES}
    log(f"{len(cells)} cells ({', '.join(f'{vt} {count}' for vt, count in by_vt.items())}), {len(banned)} banned")
    if not banned:
        raise KitError("no fractional-drive SLVT cell and no hold buffer found")

    # Count by family and threshold
    families = {}
    for name in banned:
        vt, family, _reason = cells[name]
        families.setdefault(family, {key: 0 for key in THRESHOLD_SUFFIXES})[vt] += 1

    # Write the list, the counts and the dont-use list
    os.makedirs(out_dir, exist_ok=True)
    sources = os.path.dirname(paths[0]) if len({os.path.dirname(path) for path in paths}) == 1 else "several folders"
    header = f"# Generated by scripts/kit_update.py from {len(paths)} Liberty files in {sources}"
    with open(os.path.join(out_dir, "banned_cells.txt"), "w") as handle:
        handle.write(header + "\n")
        handle.writelines(name + "\n" for name in banned)
    with open(os.path.join(out_dir, "banned_cells.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["family", "LVT", "RVT", "SLVT", "total"])
        for family in sorted(families):
            counts = families[family]
            writer.writerow([family] + [counts[vt] for vt in THRESHOLD_SUFFIXES] + [sum(counts.values())])
        writer.writerow(["all"] + [sum(counts[vt] for counts in families.values()) for vt in THRESHOLD_SUFFIXES]
                        + [len(banned)])
    with open(os.path.join(out_dir, "dont_use_eco.tcl"), "w") as handle:
        handle.write(header + "\n")
        handle.write("# Cells that leave the usable set at the late release\n")
        handle.write("set dont_use_eco_cells {\n")
        handle.writelines(f"    {name}\n" for name in banned)
        handle.write("}\n")

    # Print the counts
    print(f"{'family':<10} {'LVT':>4} {'RVT':>4} {'SLVT':>5} {'total':>6}")
    for family in sorted(families):
        counts = families[family]
        print(f"{family:<10} {counts['LVT']:>4} {counts['RVT']:>4} {counts['SLVT']:>5} {sum(counts.values()):>6}")
    print(f"{'all':<10} {'':>4} {'':>4} {'':>5} {len(banned):>6}")
    log(f"wrote banned_cells.txt, banned_cells.csv and dont_use_eco.tcl in {out_dir}")
    return banned


# Routing layers of the technology LEF

def routing_layers(tech_lef):
    layers = []
    current = None
    with open(tech_lef) as handle:
        for line in handle:
            tokens = line.split()
            if len(tokens) == 2 and tokens[0] == "LAYER":
                current = {"name": tokens[1]}
            elif current and tokens[:2] == ["END", current["name"]]:
                if current.get("type") == "ROUTING":
                    layers.append(current)
                current = None
            elif current and len(tokens) >= 3 and tokens[-1] == ";" and tokens[0] in ("TYPE", "DIRECTION"):
                current.setdefault(tokens[0].lower(), tokens[1])
            elif current and tokens[:1] == ["WIDTH"] and tokens[2:3] == [";"] and NUMBER.match(tokens[1]):
                current.setdefault("width", float(tokens[1]))
    if not layers:
        raise KitError(f"{tech_lef}: no routing layer")
    return layers


# Extraction rules

def scale_token(token, factor):
    value = float(token)
    if factor == 1.0 or value == 0.0:
        return token
    return f"{value * factor:.6g}"


def scale_rules(lines, layer_names, source="rules"):
    """Scaled lines and the count of scaled values by layer."""
    table_kinds = {"RESOVER", "OVER", "UNDER", "DIAGUNDER", "OVERUNDER"}
    out = []
    scaled = {}
    layer_count = None
    group = None
    table = None
    rows = None
    seen_title = False
    seen_end = False

    def fail(number, text):
        raise KitError(f"{source}:{number}: {text}")

    def factor_of(number, metal):
        if layer_count is None:
            fail(number, "layer table before LayerCount")
        if not 1 <= metal <= layer_count:
            fail(number, f"Metal {metal} outside LayerCount {layer_count}")
        name = layer_names[metal - 1]
        if name not in CAP_FACTORS:
            fail(number, f"no capacitance factor for layer {name} (Metal {metal})")
        return name, CAP_FACTORS[name]

    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        tokens = text.split()

        # Rows of a table
        if rows is not None:
            if tokens == ["END", "DIST"]:
                if rows["count"] != rows["expected"]:
                    fail(number, f"table has {rows['count']} rows, its DIST line says {rows['expected']}")
                rows = None
                out.append(line)
                continue
            if len(tokens) != 4 or not all(NUMBER.match(token) for token in tokens):
                fail(number, f"row not understood: {text.strip()}")
            rows["count"] += 1
            layer, factor = table["layer"], table["factor"]
            if table["kind"] == "RESOVER":
                out.append(line)
                continue
            pieces = re.split(r"(\s+)", text)
            fields = [index for index, piece in enumerate(pieces) if piece and not piece.isspace()]
            for index in fields[1:3]:
                pieces[index] = scale_token(pieces[index], factor)
            scaled[layer] = scaled.get(layer, 0) + 2
            out.append("".join(pieces) + ("\n" if line.endswith("\n") else ""))
            continue

        # Headers and tables
        if not tokens:
            pass
        elif not seen_title:
            if text.strip() != "Extraction Rules for OpenRCX":
                fail(number, "not an OpenRCX rules file")
            seen_title = True
        elif tokens[0] == "DIAGMODEL" and len(tokens) == 2 and tokens[1] in ("ON", "OFF"):
            pass
        elif tokens[0] == "LayerCount" and len(tokens) == 2 and tokens[1].isdigit():
            layer_count = int(tokens[1])
            if layer_count != len(layer_names):
                fail(number, f"LayerCount {layer_count}, but the technology LEF has {len(layer_names)} routing layers")
        elif tokens[0] == "DensityRate" and all(NUMBER.match(token) for token in tokens[1:]):
            pass
        elif tokens[0] == "DensityModel" and len(tokens) == 2 and tokens[1].isdigit():
            pass
        elif tokens[:2] == ["END", "DensityModel"] and len(tokens) == 3:
            seen_end = True
        elif tokens[0] == "Metal" and len(tokens) == 3 and tokens[1].isdigit() and tokens[2] in table_kinds:
            group = {"metal": int(tokens[1]), "kind": tokens[2]}
            factor_of(number, group["metal"])
            table = None
        elif tokens[:2] == ["WIDTH", "Table"] and len(tokens) >= 4 and tokens[3] == "entries:":
            if group is None:
                fail(number, "WIDTH table outside a layer group")
            widths = tokens[4:]
            if not tokens[2].isdigit() or int(tokens[2]) != len(widths) or not all(NUMBER.match(w) for w in widths):
                fail(number, f"WIDTH table not understood: {text.strip()}")
        elif tokens[0] == "Metal" and len(tokens) in (4, 6) and tokens[1].isdigit():
            metal = int(tokens[1])
            shape = tokens[2::2]
            kind = "OVERUNDER" if shape == ["OVER", "UNDER"] else tokens[2]
            if kind not in table_kinds or not all(token.isdigit() for token in tokens[3::2]):
                fail(number, f"table header not understood: {text.strip()}")
            if group is None or group["metal"] != metal or group["kind"] != kind:
                fail(number, f"table {text.strip()} outside its group")
            layer, factor = factor_of(number, metal)
            table = {"layer": layer, "factor": factor, "kind": kind}
        elif tokens[:2] == ["DIST", "count"] and len(tokens) == 5 and tokens[3] == "width":
            if table is None or not tokens[2].isdigit() or not NUMBER.match(tokens[4]):
                fail(number, f"DIST line not understood or outside a table: {text.strip()}")
            rows = {"count": 0, "expected": int(tokens[2])}
        else:
            fail(number, f"line not understood: {text.strip()}")
        out.append(line)

    if rows is not None:
        fail(len(lines), "rules end inside a table")
    if not seen_end or not scaled:
        fail(len(lines), "no capacitance table, or no END DensityModel")
    return out, scaled


# Layer RC of the flow's estimates

def scale_number(token, factor):
    mantissa = re.match(r"^[+-]?\d+\.(\d+)[eE][+-]?\d+$", token)
    value = float(token) * factor
    if mantissa:
        return f"{value:.{len(mantissa.group(1))}E}"
    return f"{value:.6g}"


def scale_rc_script(lines, source="setRC.tcl"):
    value_options = {"-layer", "-via", "-resistance", "-capacitance"}
    flag_options = {"-signal", "-clock", "-data"}
    out = []
    scaled = []
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            out.append(line)
            continue
        if tokens[0] not in ("set_layer_rc", "set_wire_rc"):
            raise KitError(f"{source}:{number}: command not understood: {line.strip()}")
        options = {}
        position = 1
        while position < len(tokens):
            option = tokens[position]
            if option in flag_options:
                options[option] = True
                position += 1
            elif option in value_options and position + 1 < len(tokens):
                options[option] = tokens[position + 1]
                position += 2
            else:
                raise KitError(f"{source}:{number}: option not understood: {option}")
        for option in ("-resistance", "-capacitance"):
            if option in options and not NUMBER.match(options[option]):
                raise KitError(f"{source}:{number}: {option} is not a number")
        if "-capacitance" not in options:
            if tokens[0] != "set_layer_rc" or "-via" not in options:
                raise KitError(f"{source}:{number}: no capacitance on a wire: {line.strip()}")
            out.append(line)
            continue
        if "-layer" in options:
            if options["-layer"] not in CAP_FACTORS:
                raise KitError(f"{source}:{number}: no capacitance factor for layer {options['-layer']}")
            label, factor = options["-layer"], CAP_FACTORS[options["-layer"]]
        elif tokens[0] == "set_wire_rc":
            label = " ".join(option for option in ("-signal", "-clock", "-data") if option in options) or "wire"
            factor = WIRE_FACTOR
        else:
            raise KitError(f"{source}:{number}: capacitance without a layer: {line.strip()}")
        new_value = scale_number(options["-capacitance"], factor) if factor != 1.0 else options["-capacitance"]
        out.append(re.sub(r"(-capacitance\s+)\S+", lambda match: match.group(1) + new_value, line, count=1))
        scaled.append((label, options["-capacitance"], new_value, factor))
    if not scaled:
        raise KitError(f"{source}: no capacitance found")
    return out, scaled


def write_rc(platform, tech_lef, out_dir):
    rules_path = os.path.join(platform, "rcx_patterns.rules")
    rc_path = os.path.join(platform, "setRC.tcl")
    layer_names = [layer["name"] for layer in routing_layers(tech_lef)]
    log(f"routing layers of {os.path.basename(tech_lef)}: {' '.join(layer_names)}")

    # Scale the extraction rules
    if not os.path.isfile(rules_path):
        raise KitError(f"{rules_path}: no extraction rules")
    with open(rules_path) as handle:
        lines = handle.readlines()
    rules, scaled = scale_rules(lines, layer_names, rules_path)
    for name in layer_names:
        if name in scaled:
            log(f"{name}: {scaled[name]} capacitance values, factor {CAP_FACTORS[name]:.2f}")

    # Scale the layer RC
    if not os.path.isfile(rc_path):
        raise KitError(f"{rc_path}: no layer RC script")
    with open(rc_path) as handle:
        rc_lines = handle.readlines()
    rc_script, rc_scaled = scale_rc_script(rc_lines, rc_path)
    for label, old, new, factor in rc_scaled:
        log(f"{rc_path.split('/')[-1]} {label}: capacitance {old} to {new} ({factor:.2f})")

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "rcx_patterns_eco.rules"), "w") as handle:
        handle.writelines(rules)
    with open(os.path.join(out_dir, "setRC_eco.tcl"), "w") as handle:
        handle.write(f"# Generated by scripts/kit_update.py from {rc_path}, capacitance scaled for the late release\n")
        handle.writelines(rc_script)
    log(f"wrote rcx_patterns_eco.rules and setRC_eco.tcl in {out_dir}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["cells", "rc", "all"])
    parser.add_argument("--platform", default=None, help="kit folder (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--libs", nargs="+", help="Liberty files in place of the kit's")
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()

    try:
        platform = args.platform
        if platform is None:
            if "FLOW_HOME" not in os.environ:
                raise KitError("FLOW_HOME is not set and no --platform given")
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        if not os.path.isdir(platform):
            raise KitError(f"{platform}: no such kit folder")
        if args.step in ("cells", "all"):
            paths = args.libs if args.libs else kit_libs(os.path.join(platform, "lib", "NLDM"))
            write_cells(paths, args.out)
        if args.step in ("rc", "all"):
            write_rc(platform, os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), args.out)
    except (KitError, OSError) as error:
        print(f"kit_update: FAIL: {error}", file=sys.stderr, flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
