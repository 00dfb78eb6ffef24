#!/usr/bin/env python3
"""Layout target check, bad layouts."""

import re
import sys

# Copy a placed level with its targets broken: every RVT cell swapped for its
# SLVT twin, every buffer renamed as a hold buffer and a signal wire one layer
# above the level's top layer; at the top the lanes of columns 1 to 3 moved
# 10 um east, and in the lane the north half of the rows cut from the core
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
faults = ["RVT swapped for SLVT"]

# Cut the lane's core in half
if design == "bgcal_lane":
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", text, re.M)
    middle = (min(map(int, rows)) + max(map(int, rows))) / 2
    text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n", lambda m: m.group(0) if int(m.group(1)) < middle else "", text,
                  flags=re.M)
    faults.append("north rows cut")

# Move lanes, swap thresholds and rename buffers
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
components = text[start:end]


def shift_lane(match):
    number = int(match.group(1))
    x = int(match.group(3)) + (10000 if number >= 2 else 0)
    return f"- u_lane{number} {match.group(2)}( {x} {match.group(4)} )"


if design == "bgcal":
    components = re.sub(r"- u_lane(\d+) (.*?)\( (-?\d+) (-?\d+) \)", shift_lane, components, flags=re.S)
    faults.append("lanes 2 to 7 moved east")
components = components.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ")
buffers = re.findall(r"- (\S+) BUF\S+", components)
renamed = {name: f"hold_bad{index}" for index, name in enumerate(buffers)}
components = re.sub(r"- (\S+) (BUF\S+)", lambda m: f"- {renamed[m.group(1)]} {m.group(2)}", components)
faults.append(f"{len(renamed)} buffers renamed")
text = text[:start] + components + text[end:]

# Rename the buffers in the nets, and wire the first net above the top layer
layer = "M7" if design == "bgcal_lane" else "M8"
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS")
nets = text[nets_start:nets_end]
nets = re.sub(r"\( (\S+) (\S+) \)", lambda m: f"( {renamed.get(m.group(1), m.group(1))} {m.group(2)} )", nets)
wire = re.search(r"\n\s*- (\S+) [^;]*", nets)
nets = nets[:wire.end()] + f"\n      + ROUTED {layer} ( 10000 10000 ) ( 30000 * ) " + nets[wire.end():]
faults.append(f"an {layer} wire on {wire.group(1)}")
text = text[:nets_start] + nets + text[nets_end:]
open(target, "w").write(text)
print(f"make_bad: {design} with {', '.join(faults)}, in {target}")
