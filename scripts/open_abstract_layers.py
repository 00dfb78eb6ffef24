#!/usr/bin/env python3
"""Open layers in a block's abstract."""

# The abstract writer blocks every layer that holds any shape. A layer that
# carries only the block's supply pins can take the parent's wiring between
# them, so its blanket obstruction is removed here. This is sound only if no
# signal net of the block uses the layer, which the routed DEF must show.

import argparse
import re
import sys


def section(lines, name):
    inside = False
    for line in lines:
        if re.match(rf"^{name}\b", line):
            inside = True
            continue
        if re.match(rf"^END {name}\b", line):
            return
        if inside:
            yield line


def via_layers(lines):
    """Metal layers of each via that the DEF defines."""
    layers = {}
    name = None
    for line in section(lines, "VIAS"):
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            name = match.group(1)
            layers[name] = set()
        if name is not None:
            layers[name] |= set(re.findall(r"\b(M\d)\b", line))
    return layers


def signal_use(def_path, open_layers):
    """Count the signal wires and vias that touch each open layer."""
    with open(def_path) as handle:
        lines = handle.read().splitlines()
    defined = via_layers(lines)
    counts = {layer: 0 for layer in open_layers}
    routed = 0
    for line in section(lines, "NETS"):
        if not re.search(r"\b(ROUTED|NEW)\b", line):
            continue
        routed += 1
        touched = set(re.findall(r"\b(M\d)\b", line))
        for token in line.split():
            if token in defined:
                touched |= defined[token]
            stock = re.fullmatch(r"VIA(\d)(\d)", token)
            if stock:
                touched |= {f"M{stock.group(1)}", f"M{stock.group(2)}"}
        for layer in open_layers:
            if layer in touched:
                counts[layer] += 1
    if routed == 0:
        sys.exit(f"open_abstract_layers: no routed signal net in {def_path}")
    return counts


def open_obstructions(lef_path, open_layers):
    with open(lef_path) as handle:
        lines = handle.read().splitlines(keepends=True)
    kept = []
    in_obs = False
    skipping = False
    removed = {layer: 0 for layer in open_layers}
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
            skipping = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
            skipping = layer in open_layers
            if skipping:
                removed[layer] += 1
                continue
        elif skipping:
            removed_shape = stripped.startswith(("RECT", "POLYGON"))
            if not removed_shape:
                sys.exit(f"open_abstract_layers: unexpected line in OBS of {lef_path}: {stripped}")
            continue
        kept.append(line)
    missing = [layer for layer, count in removed.items() if count == 0]
    if missing:
        sys.exit(f"open_abstract_layers: no obstruction on {' '.join(missing)} in {lef_path}")
    with open(lef_path, "w") as handle:
        handle.writelines(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed block DEF")
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("layers", nargs="+", help="layers to open")
    args = parser.parse_args()

    # check that the block routes no signal on the layers
    counts = signal_use(args.def_path, args.layers)
    for layer, count in counts.items():
        print(f"open_abstract_layers: {count} signal wire segments or vias on {layer}")
    used = [layer for layer, count in counts.items() if count]
    if used:
        sys.exit(f"open_abstract_layers: FAIL, signals use {' '.join(used)}, which stays blocked")

    # remove their blanket obstructions
    open_obstructions(args.lef, args.layers)
    print(f"open_abstract_layers: opened {' '.join(args.layers)} in {args.lef}")


if __name__ == "__main__":
    main()
