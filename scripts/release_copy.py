#!/usr/bin/env python3
"""Patched source copy of a release."""

import argparse
import json
import os
import shutil
import subprocess
import sys

# Folders that the copy takes from the frozen release
FOLDERS = ["rtl", "model", "tb", "tests", "sim", "designs"]

# Design file keys that name sources, relative to the repository
DESIGN_PATH_KEYS = ["files", "inc", "model"]
BENCH_PATH_KEYS = ["files", "inc", "data"]

# Bench plusargs that name a folder of the sources
BENCH_PATH_PLUSARGS = ["+cases"]


def moved(path, prefix):
    if path.split("/", 1)[0] in FOLDERS:
        return f"{prefix}/{path}"
    return path


def rewrite_plusargs(entry, prefix):
    words = []
    for word in entry.split(" "):
        name, equals, value = word.partition("=")
        if equals and name in BENCH_PATH_PLUSARGS:
            word = f"{name}={moved(value, prefix)}"
        words.append(word)
    return " ".join(words)


def rewrite_design(path, prefix):
    with open(path) as handle:
        design = json.load(handle)
    for key in DESIGN_PATH_KEYS:
        if isinstance(design.get(key), list):
            design[key] = [moved(item, prefix) for item in design[key]]
        elif isinstance(design.get(key), str):
            design[key] = moved(design[key], prefix)
    bench = design.get("bench", {})
    for key in BENCH_PATH_KEYS:
        if isinstance(bench.get(key), list):
            bench[key] = [moved(item, prefix) for item in bench[key]]
    if isinstance(bench.get("plusargs"), list):
        bench["plusargs"] = [rewrite_plusargs(entry, prefix) for entry in bench["plusargs"]]
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


def rewrite_file_list(path, prefix):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text and not text.startswith(("//", "#", "+", "-")):
                line = line.replace(text, moved(text, prefix), 1)
            lines.append(line)
    with open(path, "w") as handle:
        handle.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder of the copy, relative to the repository")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    # copy the frozen sources
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(args.out, folder),
                        ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))

    # apply each patch, and stop on the first that does not apply cleanly
    for patch in args.patches:
        print(f"release copy: applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-s", "-N", "-F0", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=handle)
        if result.returncode != 0:
            print(f"release copy: FAIL, {patch} does not apply", file=sys.stderr)
            return 1

    # point the design files and file lists at the copy
    prefix = args.out.rstrip("/")
    for name in sorted(os.listdir(os.path.join(args.out, "designs"))):
        if name.endswith(".json"):
            rewrite_design(os.path.join(args.out, "designs", name), prefix)
    for folder in ["rtl", "sim", "tb"]:
        for name in sorted(os.listdir(os.path.join(args.out, folder))):
            if name.endswith(".f"):
                rewrite_file_list(os.path.join(args.out, folder, name), prefix)
    print(f"release copy: {len(args.patches)} patches applied in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
