#!/usr/bin/env python3
"""Release 1.1 ECO condition checks, bad layouts."""

import argparse
import importlib.util
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location("kit_update_cases",
                                              os.path.join(HERE, "..", "eco_conditions_bad", "make_bad.py"))
kit = importlib.util.module_from_spec(spec)
spec.loader.exec_module(kit)

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP_STATEMENT = re.compile(r"^ (SDF\w+?)(_ASAP7_75t_\w+) (\S+)\s+\((.*?)\);\n", re.S | re.M)


def fail(text):
    sys.exit(f"make_bad: {text}")


# DEF nets

def read_nets(lines):
    """First and last line and connections of every net in the NETS section."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    nets = {}
    index = start + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        text = " ".join(line.strip() for line in lines[first:index + 1])
        name = text.split()[1]
        head = re.split(r" \+ ", text, maxsplit=1)[0]
        nets[name] = {"first": first, "last": index, "connections": re.findall(r"\( (\S+) (\S+) \)", head)}
        index += 1
    return nets


def drop_connection(lines, net, instance, pin):
    pattern = re.compile(r" ?\( " + re.escape(instance) + " " + re.escape(pin) + r" \)")
    for index in range(net["first"], net["last"] + 1):
        if pattern.search(lines[index]):
            lines[index] = pattern.sub("", lines[index], count=1)
            return
    fail(f"no ( {instance} {pin} ) in its net")


def add_connection(lines, net, name, instance, pin):
    lines[net["first"]] = lines[net["first"]].replace(f"- {name} ", f"- {name} ( {instance} {pin} ) ", 1)


def chain_link(lines, head, end, wanted):
    """A scan flop with one scan flop before it and one after it on its chain, wired without buffers."""
    masters = {name: master for _, name, master in kit.components(lines, head, end)}
    nets = read_nets(lines)
    net_of = {}
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = name
    for instance, master in masters.items():
        if not master.startswith("SDF") or not wanted(instance):
            continue
        into = net_of.get((instance, "SI"))
        out = net_of.get((instance, "QN"))
        if not into or not out:
            continue
        before = [i for i, pin in nets[into]["connections"] if pin == "QN" and masters.get(i, "").startswith("SDF")]
        after = [i for i, pin in nets[out]["connections"] if pin == "SI"]
        scan_in = [i for i, pin in nets[into]["connections"] if pin == "SI"]
        if len(before) == 1 and len(after) == 1 and scan_in == [instance] and masters[after[0]].startswith("SDF"):
            return instance, before[0], after[0], into, out, net_of, nets
    fail("no scan flop wired straight from one scan flop to the next")


# Netlist flops

def connections_text(connections):
    return ",\n    ".join(f".{pin}({net})" for pin, net in connections)


def netlist_link(text):
    """A scan flop of the netlist between two scan flops, wired without buffers."""
    flops = []
    for match in FLOP_STATEMENT.finditer(text):
        flops.append((match, dict(CONNECTION.findall(match.group(4)))))
    by_output = {pins.get("QN", "").strip(): match for match, pins in flops if pins.get("QN")}
    by_input = {}
    for match, pins in flops:
        by_input.setdefault(pins.get("SI", "").strip(), []).append(match)
    for match, pins in flops:
        before = by_output.get(pins.get("SI", "").strip())
        after = by_input.get(pins.get("QN", "").strip(), [])
        if before is not None and len(after) == 1:
            return match, pins, after[0]
    fail("no scan flop of the netlist wired straight from one scan flop to the next")


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of the release 1.0 layouts for the release 1.1 "
                                                 "ECO condition checks.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    banned = [line.split("#")[0].strip() for line in open(arguments.banned)]
    banned = [name for name in banned if name and not re.search(r"[*?\[]", name)]
    if not banned:
        fail(f"{arguments.banned} names no cell")
    banned_cell = banned[0]

    # Lane changes exactly at 1% of the counted instances, and one more
    lines, head, end = kit.read_lines(arguments.lane_def)
    found = kit.components(lines, head, end)
    site = kit.site_width(lines)
    base = sum(1 for _, _, master in found if not PHYSICAL.search(master))
    allowed = math.floor(base / 100)
    cells = kit.logic(found)
    step = len(cells) // (allowed + 2)
    picked = [cells[i * step] for i in range(allowed + 1)]
    fillers = []
    first = kit.COMPONENT.match(lines[cells[0][0]])
    for name, count in (("changes_under.def", allowed), ("changes_over.def", allowed + 1)):
        changed = list(lines)
        chosen = picked[:count]
        for index, _, _ in chosen[5:25]:
            changed[index] = kit.set_master(changed[index], banned_cell)
        for index, _, _ in chosen[25:count - 5]:
            changed[index] = kit.shift(changed[index], site)
        for index, _, _ in chosen[:5] + fillers:
            changed[index] = ""
        added = [f"    - eco_bad_added_{number} BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( {first.group(5)} "
                 f"{first.group(6)} ) N ;\n" for number in range(5)]
        total = len(found) - 5 - len(fillers) + len(added)
        changed = changed[:head] + [f"COMPONENTS {total} ;\n"] + added + changed[head + 1:]
        kit.write(os.path.join(arguments.out, name), changed,
                  f"{count} of {base} counted instances changed (5 added, 5 removed, 20 resized to {banned_cell}, "
                  f"{count - 30} moved {site} east) and {len(fillers)} fillers removed")

    # Fillers alone removed, one more than 1% of every instance
    fill_over = len(found) // 100 + 1
    removed = [entry for entry in found if entry[2].startswith("FILLER")][:fill_over]
    if len(removed) < fill_over:
        fail(f"{arguments.lane_def} has fewer than {fill_over} fillers")
    changed = list(lines)
    for index, _, _ in removed:
        changed[index] = ""
    changed[head] = f"COMPONENTS {len(found) - len(removed)} ;\n"
    kit.write(os.path.join(arguments.out, "changes_fill_over.def"), changed,
              f"{len(removed)} of {len(found)} instances changed, all of them fillers removed")

    # One lane cell resized to a banned cell
    banned_lane = list(lines)
    banned_lane[cells[1][0]] = kit.set_master(banned_lane[cells[1][0]], banned_cell)
    kit.write(os.path.join(arguments.out, "banned_lane.def"), banned_lane, f"{cells[1][1]} made {banned_cell}")

    # Two lane pins on the bottom edge exchange places
    pins = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    signal = [i for i in range(pins, len(lines)) if re.match(r"\s*- \S+ \+ NET \S+ \+ DIRECTION (INPUT|OUTPUT)",
                                                                 lines[i])]
    places = []
    for start in signal[:2]:
        place = next(i for i in range(start, len(lines)) if kit.PIN_PLACE.match(lines[i]))
        places.append((lines[start].split()[1], place))
    (first_pin, first_place), (second_pin, second_place) = places
    placement = list(lines)
    placement[first_place], placement[second_place] = lines[second_place], lines[first_place]
    kit.write(os.path.join(arguments.out, "placement_lane.def"), placement,
              f"pins {first_pin} and {second_pin} exchange places")

    # One lane flop swapped for a plain flop, without its scan input and enable
    flop, before, after, into, out, net_of, nets = chain_link(lines, head, end, lambda name: True)
    swapped = list(lines)
    index = next(i for i, name, _ in found if name == flop)
    master = kit.COMPONENT.match(swapped[index]).group(3)
    swapped[index] = kit.set_master(swapped[index], "DFFHQNx1" + master[master.index("_ASAP7"):])
    drop_connection(swapped, nets[into], flop, "SI")
    drop_connection(swapped, nets[net_of[(flop, "SE")]], flop, "SE")
    kit.write(os.path.join(arguments.out, "scan_nonscan_lane.def"), swapped,
              f"{flop} made {kit.COMPONENT.match(swapped[index]).group(3)}, between {before} and {after}")

    # The same in the lane's netlist, and another netlist flop taken off its chain
    text = open(arguments.lane_netlist).read()
    match, pins_of, following = netlist_link(text)
    kept = [(pin, net) for pin, net in CONNECTION.findall(match.group(4)) if pin not in ("SE", "SI")]
    plain = f" DFFHQNx1{match.group(2)} {match.group(3)}  (" \
        f"{connections_text(kept)});\n"
    with open(os.path.join(arguments.out, "scan_nonscan_lane.v"), "w") as handle:
        handle.write(text[:match.start()] + plain + text[match.end():])
    print(f"make_bad: scan_nonscan_lane.v: {match.group(3)} made DFFHQNx1{match.group(2)}, without SI and SE",
          flush=True)
    following_pins = CONNECTION.findall(following.group(4))
    rewired = [(pin, pins_of["SI"] if pin == "SI" else net) for pin, net in following_pins]
    taken = [(pin, "1'b0" if pin == "SI" else net) for pin, net in CONNECTION.findall(match.group(4))]
    edits = sorted([(match, f" {match.group(1)}{match.group(2)} {match.group(3)}  ({connections_text(taken)});\n"),
                    (following, f" {following.group(1)}{following.group(2)} {following.group(3)}  ("
                                f"{connections_text(rewired)});\n")], key=lambda edit: edit[0].start())
    pieces = []
    position = 0
    for found_match, replacement in edits:
        pieces += [text[position:found_match.start()], replacement]
        position = found_match.end()
    pieces.append(text[position:])
    with open(os.path.join(arguments.out, "scan_offchain_lane.v"), "w") as handle:
        handle.write("".join(pieces))
    print(f"make_bad: scan_offchain_lane.v: {match.group(3)} taken off its chain with its SI tied low, and "
          f"{following.group(3)} fed from the flop before it", flush=True)

    # One top cell resized to a banned cell, and the top one site wider
    lines, head, end = kit.read_lines(arguments.top_def)
    found = kit.components(lines, head, end)
    top_cell = kit.logic(found)[0]
    banned_top = list(lines)
    banned_top[top_cell[0]] = kit.set_master(banned_top[top_cell[0]], banned_cell)
    kit.write(os.path.join(arguments.out, "banned_top.def"), banned_top, f"{top_cell[1]} made {banned_cell}")
    die = next(i for i, line in enumerate(lines) if line.startswith("DIEAREA "))
    numbers = re.findall(r"-?\d+", lines[die])
    if len(numbers) != 4:
        fail(f"{arguments.top_def}: the die is not a rectangle")
    wider = list(lines)
    wider[die] = f"DIEAREA ( {numbers[0]} {numbers[1]} ) ( {int(numbers[2]) + kit.site_width(lines)} {numbers[3]} ) ;\n"
    kit.write(os.path.join(arguments.out, "placement_top.def"), wider, f"die {kit.site_width(lines)} wider")

    # One top flop taken off its chain: the flop before it feeds the one after it
    flop, before, after, into, out, net_of, nets = chain_link(lines, head, end, lambda name: True)
    offchain = list(lines)
    drop_connection(offchain, nets[out], after, "SI")
    drop_connection(offchain, nets[into], flop, "SI")
    add_connection(offchain, nets[into], into, after, "SI")
    kit.write(os.path.join(arguments.out, "scan_offchain_top.def"), offchain,
              f"{flop} taken off its chain with its SI open, {before} now feeds {after}")


if __name__ == "__main__":
    main()
