#!/usr/bin/env python3
"""Simulation models of the kit's cells."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ROOT, read_lef, read_settings  # noqa: E402

SUPPLIES = {"VDD", "VSS"}


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", open(path).read(), re.M))


def write_models(out, timeout=600):
    """Write the typical Liberty files' cells as Verilog, and empty modules for cells without logic.

    Returns the Liberty files read and the names of the modules written.
    """
    tcl = read_settings("bgcal_lane", None)
    libraries = list(tcl.splitlist(tcl.eval("set ::corner_libs(TT)")))
    lefs = list(tcl.splitlist(tcl.eval("set ::cell_lefs")))
    for path in libraries + lefs:
        if not os.path.isfile(path):
            raise FileNotFoundError(f"missing kit file {path}")

    # Read the Liberty functions
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    reads = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libraries)
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr {out}"],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"yosys exited {result.returncode}, see {log}")
    names = module_names(out)

    # Add taps, fill and decap, which have supply pins only
    empty = []
    for name, master in sorted(read_lef(lefs).items()):
        if name in names or set(master["pins"]) - SUPPLIES:
            continue
        empty.append(f"module {name}; endmodule")
    with open(out, "a") as handle:
        handle.write("\n// Cells without logic\n" + "\n".join(empty) + "\n")
    return libraries, names | {line.split()[1].rstrip(";") for line in empty}


def main():
    parser = argparse.ArgumentParser(description="Writes simulation models of the kit's cells from its Liberty files.")
    parser.add_argument("out")
    arguments = parser.parse_args()
    libraries, names = write_models(arguments.out)
    print(f"cell models: {len(names)} cells from {len(libraries)} Liberty files in {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
