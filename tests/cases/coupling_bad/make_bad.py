#!/usr/bin/env python3
"""Coupling check, top without wires over the lanes."""

import re
import sys

# Copy the routed top with every M6 and M7 wire of its signal nets removed,
# so that no top wire lies over a lane and nothing can be added
source, target = sys.argv[1], sys.argv[2]
removed = 0
layers = ("M6", "M7")


def strip(statement):
    """Drop the M6 and M7 elements of one net's wiring."""
    global removed
    lines = statement.rstrip().rstrip(";").rstrip().split("\n")
    head = [line for line in lines if not re.match(r"\s*(\+ ROUTED|NEW) ", line)]
    wiring = [line for line in lines if re.match(r"\s*(\+ ROUTED|NEW) ", line)]
    kept = []
    for line in wiring:
        layer = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+)", line).group(1)
        if layer in layers:
            removed += 1
            continue
        kept.append(re.sub(r"^(\s*)(\+ ROUTED|NEW) ", lambda m: m.group(1) + ("NEW " if kept else "+ ROUTED "), line))
    return "\n".join(head + kept) + " ;\n"


with open(source) as handle, open(target, "w") as out:
    in_nets = False
    statement = ""
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            statement += line
            if line.rstrip().endswith(";"):
                out.write(strip(statement))
                statement = ""
            continue
        out.write(line)
print(f"make_bad: removed {removed} M6 and M7 wire elements from the signal nets of {source}, wrote {target}")
if not removed:
    sys.exit("make_bad: nothing removed")
