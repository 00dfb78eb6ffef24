#!/usr/bin/env python3
"""Lane netlist without one accumulator bank."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Drop the statement that places u_acc_bank_b's memory
pattern = re.compile(r"^\s*fakeram_256x64\s+\\u_acc_bank_b\.u_macro\s.*?\);\n", re.S | re.M)
text, count = pattern.subn("", text)
if count != 1:
    sys.exit(f"found {count} instances of u_acc_bank_b.u_macro in {source}, not 1")
open(target, "w").write(text)
print(f"wrote {target} without u_acc_bank_b.u_macro")
