#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into wires."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    for port in args.ports:
        if port not in names:
            sys.exit(f"{args.netlist}: no port {port}")
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} declarations of output {port}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
