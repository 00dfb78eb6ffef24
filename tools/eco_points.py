#!/usr/bin/env python3
"""Changed registers and outputs of a functional ECO, by eqcheck on the released and the patched netlist."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Print the kit's slow views and the memories' views, as synthesis reads them
LIBRARY_SCRIPT = """
cd {root}
set ::env(LEVEL) {top}
source flow/settings/kit.tcl
puts [concat $slow_libs $macro_libs]
"""


def fail(text):
    print(f"eco points: FAIL, {text}", file=sys.stderr)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--block-libs", nargs="*", default=[])
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=600)
    parser.add_argument("--points", required=True, help="points file to write")
    args = parser.parse_args()

    # list the libraries
    result = subprocess.run(["tclsh"], input=LIBRARY_SCRIPT.format(root=ROOT, top=args.top),
                            capture_output=True, text=True)
    if result.returncode != 0:
        return fail(f"the kit settings do not read: {result.stderr.strip()}")
    libraries = result.stdout.split() + [os.path.abspath(lib) for lib in args.block_libs]
    for library in libraries:
        if not os.path.isfile(library):
            return fail(f"no library {library}")

    # The checker refuses inputs in its own folder, so they go one folder below
    if os.path.isdir(args.work):
        shutil.rmtree(args.work)
    os.makedirs(os.path.join(args.work, "in"))
    shutil.copy(args.released, os.path.join(args.work, "in", "released.v"))
    shutil.copy(args.patched, os.path.join(args.work, "in", "patched.v"))
    # Registers paired by name, scan held off, and one sweep over every compare
    # point (search: points). A plain run's diagnosis left one to four points
    # undecided at 4 and 8 threads on one host; the sweep decides them all there
    # (at one thread it does not, and the step then stops)
    quoted = ", ".join(f'"{name}"' for name in libraries)
    job = [
        "input_paths: [in/released.v, in/patched.v]",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{quoted}]",
        "registers: paired",
        "constants: {scan_en: 0}",
        f"clock: [{', '.join(args.clocks)}]",
        "search: points",
        "report_json: report.json",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    with open(os.path.join(args.work, "job.yaml"), "w") as out:
        out.write("\n".join(job) + "\n")
    command = ["eqcheck", "--config", "job.yaml"]
    work = os.path.realpath(args.work)
    with open(os.path.join(work, "eqcheck.out"), "w") as out:
        try:
            result = subprocess.run(command, cwd=work, stdout=out, stderr=subprocess.STDOUT, timeout=args.wall + 60)
        except subprocess.TimeoutExpired:
            return fail(f"eqcheck ran past {args.wall + 60} s")
    print(f"eco points: eqcheck exit {result.returncode}, log in {work}/eqcheck.out")
    if result.returncode == 0:
        return fail("the netlists are equal, so there is no change to take")
    if result.returncode not in (1, 2):
        return fail(f"eqcheck could not compare the netlists (exit {result.returncode})")

    try:
        report = json.load(open(os.path.join(work, "report.json")))
        verdict = report["verdict"]
        diagnosis = report["diagnosis"]
        failing = diagnosis["failing"]
        unmatched = diagnosis["unmatched"]
        undecided = diagnosis["undecided"]
        still_open = diagnosis["open"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return fail(f"the report does not read: {error}")

    # a diagnosis with undecided or open points leaves the list incomplete
    if undecided or still_open:
        return fail(f"{undecided} undecided and {len(still_open)} open points")
    lines = []
    # a register's point ends in ':data', an output's is the port's name; the
    # patch script checks that such a name is an output of the patched netlist
    for item in failing:
        golden, candidate = item.get("golden", ""), item.get("candidate", "")
        if golden != candidate or not candidate:
            return fail(f"unread point {golden} / {candidate}")
        if candidate.endswith(":data"):
            lines.append(f"register {candidate[:-len(':data')]}")
        elif ":" not in candidate:
            lines.append(f"output {candidate}")
        else:
            return fail(f"unread point {golden} / {candidate}")
    for item in unmatched:
        if item.get("design") != "candidate":
            return fail(f"the patched netlist lacks register {item.get('register')}")
        lines.append(f"new {item['register']}")
    if not lines:
        return fail(f"verdict {verdict} with no point named")

    with open(args.points, "w") as out:
        out.write(f"# Generated by tools/eco_points.py from {args.released} and {args.patched} (verdict {verdict})\n")
        for line in sorted(set(lines)):
            out.write(line + "\n")
    for line in sorted(set(lines)):
        print(f"eco points: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
