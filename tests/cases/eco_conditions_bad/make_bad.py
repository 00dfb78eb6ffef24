#!/usr/bin/env python3
"""ECO condition checks, bad layouts."""

import argparse
import math
import os
import re
import sys

COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;\s*)$")
PIN_PLACE = re.compile(r"^(\s*\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")
FILL = re.compile(r"^(FILLER|DECAP)")
MEMORIES = ("fakeram_256x64", "fakeregfile_128x64")


def read_lines(path):
    lines = open(path).read().splitlines(keepends=True)
    head = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    return lines, head, end


def components(lines, head, end):
    """Line number, name and master of each placed component."""
    found = []
    for index in range(head + 1, end):
        match = COMPONENT.match(lines[index])
        if not match:
            sys.exit(f"make_bad: unexpected component line {index + 1}: {lines[index].strip()}")
        found.append((index, match.group(2), match.group(3)))
    return found


def logic(found):
    return [entry for entry in found if not FILL.search(entry[2]) and not entry[2].startswith("TAPCELL")
            and entry[2] not in MEMORIES and "_ASAP7_" in entry[2]]


def set_master(line, master):
    match = COMPONENT.match(line)
    return f"{match.group(1)}{match.group(2)} {master}{match.group(4)}{match.group(5)} {match.group(6)}{match.group(7)}"


def shift(line, dx):
    match = COMPONENT.match(line)
    return f"{match.group(1)}{match.group(2)} {match.group(3)}{match.group(4)}{int(match.group(5)) + dx} " \
        f"{match.group(6)}{match.group(7)}"


def site_width(lines):
    step = next(re.search(r" STEP (\d+) ", line) for line in lines if line.startswith("ROW "))
    return int(step.group(1))


def write(path, lines, text):
    open(path, "w").writelines(lines)
    print(f"make_bad: {os.path.basename(path)}: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Writes bad copies of the start layouts for the ECO condition checks.")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    banned = [line.split("#")[0].strip() for line in open(arguments.banned)]
    banned = [name for name in banned if name and not re.search(r"[*?\[]", name)]
    if not banned:
        sys.exit(f"make_bad: {arguments.banned} names no cell")
    cell = banned[0]

    # Insert one banned cell into the lane
    lines, head, end = read_lines(arguments.lane_def)
    count = int(lines[head].split()[1])
    lane_cells = logic(components(lines, head, end))
    site = site_width(lines)
    first = COMPONENT.match(lines[lane_cells[0][0]])
    extra = f"    - eco_bad_banned {cell} + SOURCE NETLIST + PLACED ( {first.group(5)} {first.group(6)} ) N ;\n"
    bad = lines[:head] + [f"COMPONENTS {count + 1} ;\n", extra] + lines[head + 1:]
    write(os.path.join(arguments.out, "banned_lane.def"), bad, f"eco_bad_banned ({cell}) added")

    # Move 6% of the lane's counted instances by one site, after a start copy
    # in which 40 other cells are banned ones, so that 40 swaps are left out
    swapped = lane_cells[1:41]
    start = list(lines)
    for index, _, _ in swapped:
        start[index] = set_master(start[index], cell)
    write(os.path.join(arguments.out, "changes_start.def"), start, f"{len(swapped)} cells made {cell}")
    counted = [entry for entry in components(lines, head, end) if not FILL.search(entry[2])]
    moving = [entry for entry in lane_cells if entry not in swapped]
    total = math.ceil(0.06 * len(counted))
    step = len(moving) / total
    chosen = [moving[int(i * step)] for i in range(total)]
    eco = list(lines)
    for index, _, _ in chosen:
        eco[index] = shift(eco[index], site)

    # Resize, remove and add one cell each
    spare = [entry for entry in moving if entry not in chosen]
    resized, removed = spare[0], spare[1]
    eco[resized[0]] = set_master(eco[resized[0]], "BUFx4_ASAP7_75t_R" if resized[2] != "BUFx4_ASAP7_75t_R"
                                 else "BUFx2_ASAP7_75t_R")
    eco[removed[0]] = ""
    added = f"    - eco_bad_added BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( {first.group(5)} {first.group(6)} ) N ;\n"
    eco = eco[:head + 1] + [added] + eco[head + 1:]
    write(os.path.join(arguments.out, "changes_eco.def"), eco,
          f"{len(chosen)} of {len(counted)} instances moved {site} east, {resized[1]} resized, {removed[1]} removed, "
          f"eco_bad_added added, the {len(swapped)} cells as they were")

    # Shift one memory by a site and move one lane pin by a track
    memories = sorted((name, index) for index, name, master in components(lines, head, end) if master in MEMORIES)
    memory, index = memories[0]
    placement = list(lines)
    placement[index] = shift(placement[index], site)
    pins = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    pin = next(i for i in range(pins, len(lines)) if re.match(r"\s*- \S+ \+ NET \S+ \+ DIRECTION", lines[i]))
    pin_name = lines[pin].split()[1]
    place = next(i for i in range(pin, len(lines)) if PIN_PLACE.match(lines[i]))
    match = PIN_PLACE.match(lines[place])
    placement[place] = match.group(1) + str(int(match.group(2)) + 192) + match.group(3)
    write(os.path.join(arguments.out, "placement_lane.def"), placement,
          f"{memory} moved {site} east, pin {pin_name} moved 192 east")

    # Move the same pin in the abstract
    lef = open(arguments.lane_lef).read().splitlines(keepends=True)
    start_pin = lef.index(f"  PIN {pin_name}\n")
    rect = next(i for i in range(start_pin, len(lef)) if lef[i].split()[:1] == ["RECT"])
    words = lef[rect].split()
    moved = [f"{float(words[1]) + 0.192:g}", words[2], f"{float(words[3]) + 0.192:g}", words[4]]
    lef[rect] = lef[rect][:lef[rect].index("RECT")] + "RECT  " + " ".join(moved) + " ;\n"
    write(os.path.join(arguments.out, "placement_lane.lef"), lef, f"pin {pin_name} moved 0.192 um east")

    # Resize one of the top's own cells to a banned one, and move a lane
    lines, head, end = read_lines(arguments.top_def)
    found = components(lines, head, end)
    top_cell = logic(found)[0]
    lanes = sorted((name, index) for index, name, master in found if master == "bgcal_lane")
    if len(lanes) < 2:
        sys.exit(f"make_bad: {arguments.top_def} places {len(lanes)} lanes")
    banned_top = list(lines)
    banned_top[top_cell[0]] = set_master(banned_top[top_cell[0]], cell)
    write(os.path.join(arguments.out, "banned_top.def"), banned_top, f"{top_cell[1]} made {cell}")
    lane, index = lanes[1]
    lines[index] = shift(lines[index], site)
    write(os.path.join(arguments.out, "placement_top.def"), lines, f"{lane} moved {site} east")


if __name__ == "__main__":
    main()
