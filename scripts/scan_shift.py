#!/usr/bin/env python3
"""Scan shift simulation of a stitched level."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_models  # noqa: E402
from check_floorplan import (ROOT, CheckError, liberty_files, read_liberty, read_settings, scan_pins,  # noqa: E402
                             sequential_kind)

PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
START = time.monotonic()


class Failure(Exception):
    pass


class ChainFault(Failure):
    pass


def say(text):
    print(f"[{time.monotonic() - START:7.1f} s] {text}", flush=True)


def run(command, log, timeout, cwd=None):
    """Run a tool with its output in a log, and fail on a non-zero exit or a time-out."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


# Connectivity

def read_connectivity(work, netlists, libraries, sim_models, timeout):
    """Cells, ports and nets of the netlists, as Yosys reads them."""
    out = os.path.join(work, "netlist.json")
    reads = " ".join(f"read_liberty -lib -ignore_miss_func {lib};" for lib in libraries)
    sims = " ".join(sim_models)
    boxes = " ".join(os.path.splitext(os.path.basename(path))[0] for path in sim_models)
    script = f"{reads} read_verilog -sv {sims}; blackbox {boxes}; read_verilog {' '.join(netlists)}; write_json {out}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "netlist.log"), timeout)
    return json.load(open(out))["modules"]


class Module:
    def __init__(self, name, body, scan_inputs):
        self.name = name
        self.scan_inputs = scan_inputs
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = {}
        self.port_of_bit = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.port_of_bit.setdefault(bit, []).append((port, index))

    def scan_sinks(self, bit, blocks, parity=0, depth=0):
        """Scan inputs, block chains and scan outputs that a net reaches through buffers and inverters."""
        if depth > 64:
            raise Failure(f"{self.name}: buffer loop behind net bit {bit}")
        found = []
        for port, index in self.port_of_bit.get(bit, []):
            if port == "scan_out":
                found.append(("out", index, parity))
        for cell_name, pin, index in self.loads.get(bit, []):
            cell = self.cells[cell_name]
            kind = cell["type"]
            if PASS_CELLS.match(kind) and pin == "A":
                out = cell["connections"]["Y"][0]
                found += self.scan_sinks(out, blocks, parity ^ bool(INVERTING.match(kind)), depth + 1)
            elif pin == self.scan_inputs.get(kind):
                found.append(("flop", cell_name, parity))
            elif kind in blocks and pin == "scan_in":
                found.append(("block", (cell_name, index), parity))
        return found

    def trace(self, index, blocks):
        """Length and inversion of the chain from scan_in[index] to scan_out[index]."""
        bit = self.ports["scan_in"]["bits"][index]
        length = 0
        parity = 0
        flops = []
        seen = set()
        while True:
            sinks = self.scan_sinks(bit, blocks)
            if len(sinks) != 1:
                where = "scan_in" if not flops else flops[-1]
                raise ChainFault(f"{self.name} chain {index}: {len(sinks)} scan loads after {where}")
            kind, what, path_parity = sinks[0]
            parity ^= path_parity
            if kind == "out":
                if what != index:
                    raise ChainFault(f"{self.name} chain {index}: ends on scan_out[{what}]")
                return length, parity, flops
            if what in seen:
                raise ChainFault(f"{self.name} chain {index}: runs in a loop through {what}")
            seen.add(what)
            if kind == "flop":
                cell = self.cells[what]
                output = "QN" if "QN" in cell["connections"] else "Q"
                parity ^= output == "QN"
                length += 1
                flops.append(what)
                bit = cell["connections"][output][0]
            else:
                cell_name, block_index = what
                cell = self.cells[cell_name]
                block_length, block_parity = blocks[cell["type"]][block_index]
                length += block_length
                parity ^= block_parity
                flops.append(f"{cell_name}/chain{block_index}")
                bit = cell["connections"]["scan_out"][block_index]


def census(module, members, kinds, blocks, modules):
    """Fail on any flop, latch, state element or partition chain of a module that no chain passes through."""
    traced = set(members)
    found = {}
    for name, cell in module.cells.items():
        kind = "partition" if cell["type"] in blocks else kinds.get(cell["type"])
        if kind is None and not modules.get(cell["type"], {}).get("ports", True):
            kind = "physical"
        if kind is None:
            raise Failure(f"{module.name}: {name} is a {cell['type']}, which no Liberty file holds")
        found.setdefault(kind, []).append(name)
    say(f"{module.name}: " + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(found.items())
                                        if kind not in ("logic", "physical")))
    off = sorted(name for kind in ("scan flop", "flop", "latch", "state table", "clocked")
                 for name in found.get(kind, []) if name not in traced)
    off += sorted(f"{name}/chain{index}" for name in found.get("partition", [])
                  for index in blocks[module.cells[name]["type"]] if f"{name}/chain{index}" not in traced)
    if off:
        described = "; ".join(f"{name} ({module.cells[name.split('/chain')[0]]['type']})" for name in off[:3])
        raise ChainFault(f"{module.name}: {len(off)} of its flops, latches or partition chains lie on no chain, "
                         f"such as {described}")
    say(f"{module.name}: every flop and partition is on a chain, and the {len(found.get('clock gate', []))} clock "
        f"gates and {len(found.get('memory', []))} memories stand outside them")


# Testbench

def write_bench(work, top, ports, clocks, cycles):
    """A bench that drives every chain from a stimulus file and records the scan outputs."""
    width = len(ports["scan_in"]["bits"])
    lines = ["module scan_shift_tb;", "  logic clock = 0;", f"  logic [{width - 1}:0] scan_in = '0;",
             f"  wire [{width - 1}:0] scan_out;", f"  logic [{width - 1}:0] stimulus [{cycles}];", "  integer out;",
             "", f"  {top} dut ("]
    connections = []
    for name, info in ports.items():
        size = len(info["bits"])
        if name in clocks:
            value = "clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in ("scan_en", "scan_mode"):
            value = "1'b1"
        elif info["direction"] == "output":
            value = ""
        elif name.endswith("_n"):
            value = f"{size}'h{(1 << size) - 1:x}"
        else:
            value = f"{size}'h0"
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  initial begin",
              '    $readmemh("stimulus.hex", stimulus);',
              '    out = $fopen("response.hex", "w");',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      #1 $fdisplay(out, \"%h\", scan_out);",
              "      scan_in = stimulus[cycle];",
              "      #4 clock = 1;",
              "      #5 clock = 0;",
              "    end",
              "    $fclose(out);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    path = os.path.join(work, "scan_shift_tb.sv")
    open(path, "w").write("\n".join(lines))
    return path


def measured_lag(sent, seen, limit):
    """The shift and polarity at which the response repeats the stimulus, if any."""
    for lag in range(0, min(limit, len(seen) - 32)):
        for polarity in (0, 1):
            if all(seen[t] == sent[t - lag] ^ polarity for t in range(lag, len(seen))):
                return lag, polarity
    return None


def main():
    parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of a netlist.")
    parser.add_argument("level", choices=["bgcal_lane", "bgcal"])
    parser.add_argument("netlist")
    parser.add_argument("--lane-netlist", help="the lane's netlist, which the top's lane instances use")
    parser.add_argument("--work", required=True, help="a folder for the models, bench and simulation")
    parser.add_argument("--margin", type=int, default=200, help="cycles shifted past the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for each tool")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except ChainFault as fault:
        say(f"FAIL: {fault}")
        print("scan shift: 0 passed, 1 failed", flush=True)
        return 1
    except (Failure, CheckError) as failure:
        say(f"FAIL: cannot judge: {failure}")
        print("scan shift: 0 passed, 1 failed", flush=True)
        return 2


def check(arguments):
    level = arguments.level
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlists = [arguments.netlist] + ([arguments.lane_netlist] if level == "bgcal" else [])
    if level == "bgcal" and not arguments.lane_netlist:
        raise Failure("the top needs --lane-netlist")
    for path in netlists:
        if not os.path.isfile(path):
            raise Failure(f"missing netlist {path}")
    netlists = [os.path.abspath(path) for path in netlists]
    say(f"scan shift of {level} from {' and '.join(netlists)}")

    # Write the kit's cells from its typical Liberty, and take the rest from sim/
    tcl = read_settings(level, None)
    models = os.path.join(work, "cells.v")
    try:
        libraries, have = write_models(models, arguments.timeout)
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        raise Failure(f"cell models: {error}")
    say(f"wrote models of {len(have)} cells from {len(libraries)} Liberty files")
    sim_models = sorted(os.path.join(ROOT, "sim", name) for name in os.listdir(os.path.join(ROOT, "sim"))
                        if name.endswith(".sv") and name[:-3] not in have)

    # Classify the cells from Liberty, the memories' own included
    liberty = read_liberty(liberty_files(tcl))
    kinds = {name: sequential_kind(cell) for name, cell in liberty.items()}
    scan_inputs = {name: scan_pins(liberty[name])[1] for name, kind in kinds.items() if kind == "scan flop"}

    # Trace every chain, the lane's first at the top
    modules = read_connectivity(work, netlists, libraries, sim_models, arguments.timeout)
    defined = {name for name, body in modules.items() if not body.get("attributes", {}).get("blackbox")}
    blocks = {}
    if level == "bgcal":
        if "bgcal_lane" not in defined:
            raise Failure("the lane netlist defines no bgcal_lane")
        lane = Module("bgcal_lane", modules["bgcal_lane"], scan_inputs)
        blocks["bgcal_lane"] = {}
        members = []
        for index in range(len(lane.ports["scan_in"]["bits"])):
            length, parity, flops = lane.trace(index, {})
            blocks["bgcal_lane"][index] = (length, parity)
            members += flops
        say("lane chains " + ", ".join(f"{i}: {n}" for i, (n, _) in sorted(blocks["bgcal_lane"].items())))
        census(lane, members, kinds, {}, modules)
    if level not in defined:
        raise Failure(f"{arguments.netlist} defines no {level}")
    top = Module(level, modules[level], scan_inputs)
    chains = {}
    members = []
    for index in range(len(top.ports["scan_in"]["bits"])):
        length, parity, flops = top.trace(index, blocks)
        chains[index] = (length, parity)
        members += flops
    own = sum(length for index, (length, _) in chains.items())
    say(f"traced {len(chains)} chains, {own} flops in all")
    census(top, members, kinds, blocks, modules)

    # Take the models that the kit lacks from sim/
    files = [models]
    for kind in sorted({cell["type"] for body in modules.values() for cell in body["cells"].values()}):
        if kind in have or kind in defined:
            continue
        model = os.path.join(ROOT, "sim", f"{kind}.sv")
        if not os.path.isfile(model):
            raise Failure(f"no model for {kind}")
        files.append(model)
    files += netlists

    # Stimulus: one random bit a chain a cycle
    cycles = max(length for length, _ in chains.values()) + arguments.margin
    width = len(chains)
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    open(os.path.join(work, "stimulus.hex"), "w").write("".join(f"{word:0{digits}x}\n" for word in stimulus))
    bench = write_bench(work, level, top.ports, set(tcl.splitlist(tcl.eval("set ::scan_chains"))[0::2]), cycles)

    # Build and run the simulation
    say(f"building the simulation of {len(files)} files")
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", build, "-o", "scan_shift"] + files + [bench]
    run(command, os.path.join(work, "build.log"), arguments.timeout)
    say(f"shifting {cycles} cycles through {width} chains")
    response_file = os.path.join(work, "response.hex")
    if os.path.exists(response_file):
        os.remove(response_file)
    run([os.path.join(build, "scan_shift"), f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"],
        os.path.join(work, "run.log"), arguments.timeout, cwd=work)
    response = [int(line, 16) for line in open(response_file).read().split()]
    if len(response) != cycles:
        raise Failure(f"the simulation recorded {len(response)} of {cycles} cycles")

    # Compare each chain's output with its input, shifted by its length
    failed = 0
    for index, (length, parity) in sorted(chains.items()):
        sent = [(word >> index) & 1 for word in stimulus]
        seen = [(word >> index) & 1 for word in response]
        errors = sum(seen[t] != sent[t - length] ^ parity for t in range(length, cycles))
        polarity = "inverted" if parity else "true"
        if errors == 0:
            say(f"pass: chain {index}: {length} flops, {cycles - length} bits out {polarity} after exactly {length} cycles")
            continue
        failed += 1
        found = measured_lag(sent, seen, cycles)
        measured = (f"the output repeats the input after {found[0]} cycles, {'inverted' if found[1] else 'true'}"
                    if found else "the output repeats the input at no shift")
        say(f"FAIL: chain {index}: {length} flops traced, {errors} of {cycles - length} bits differ; {measured}")
    print(f"scan shift: {len(chains) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
