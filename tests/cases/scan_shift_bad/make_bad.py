#!/usr/bin/env python3
"""Scan shift check, bad netlist."""

import re
import sys

# Tie the scan enable of the first scan flop in the netlist low, so that it
# takes its functional input while the chain shifts
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flop = re.search(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
if not flop or ".SE(" not in flop.group(2):
    sys.exit(f"make_bad: no scan flop with a scan enable in {source}")
body = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", flop.group(2), count=1)
open(target, "w").write(text[:flop.start(2)] + body + text[flop.end(2):])
print(f"make_bad: {flop.group(1)} has its scan enable tied low in {target}")
