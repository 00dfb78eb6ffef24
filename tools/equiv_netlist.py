#!/usr/bin/env python3
"""Netlist copy for equivalence checking."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+\s|[A-Za-z_]\w*)(\s*)\((.*?)\);", re.S | re.M)


def fail(message):
    sys.exit(f"equiv netlist: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT",
                        help="output port to take off, its drivers kept on a wire")
    parser.add_argument("--open-pin", action="append", nargs=3, default=[], metavar=("CELLS", "PIN", "NET"),
                        help="connect PIN of every CELLS instance that leaves it open to NET")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module
    header = re.search(r"^\s*module\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    head, body, tail = text[:header.end()], text[header.end():end], text[end:]
    ports = [name.strip() for name in header.group(1).split(",")]

    # Take each port off the header and keep its drivers on a plain wire
    for port in args.remove_port:
        if port not in ports:
            fail(f"{args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body)
        if count != 1:
            fail(f"no single output declaration of {port} in {args.top}")
        print(f"equiv netlist: port {port} taken off")
    head = head[:header.start(1)] + ", ".join(ports) + head[header.end(1):]

    # Connect the open pins
    for cells, pin, net in args.open_pin:
        matched = 0
        connected = 0

        def connect(found):
            nonlocal matched, connected
            if not fnmatch.fnmatchcase(found.group(2), cells):
                return found.group(0)
            matched += 1
            pins = found.group(6)
            if re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*\S", pins):
                return found.group(0)
            pins = re.sub(r",?\s*\.\s*" + re.escape(pin) + r"\s*\(\s*\)", "", pins)
            connected += 1
            return f"{found.group(1)}{found.group(2)}{found.group(3)}{found.group(4)}{found.group(5)}({pins},\n    .{pin}({net}));"

        body = INSTANCE.sub(connect, body)
        if matched == 0:
            fail(f"no instance of {cells} in {args.top}")
        print(f"equiv netlist: {connected} of {matched} {cells} instances had {pin} open, now on {net}")

    with open(args.output, "w") as target:
        target.write(head + body + tail)


if __name__ == "__main__":
    main()
