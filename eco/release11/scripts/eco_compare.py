#!/usr/bin/env python3
"""Compare an edited slice's DEF with the frozen one: outline, pins, macros, grid.

The top places the slice by its pins and outline, and the slice's power grid
and register files must not move in a functional ECO. The die area, the
PINS section, the placement of every register-file macro and the
SPECIALNETS section must be equal, line for line.
"""

import argparse
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"eco_compare: no {name} section")
    return match.group(1)


def die_area(text):
    match = re.search(r"^DIEAREA .*$", text, re.M)
    if not match:
        sys.exit("eco_compare: no DIEAREA")
    return match.group(0)


def macros(text, pattern):
    placed = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-" and re.match(pattern, words[2]):
            placed[words[1]] = " ".join(words[2:])
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--macro", default="fakeregfile_")
    args = parser.parse_args()

    frozen = open(args.frozen).read()
    eco = open(args.eco).read()
    faults = []

    if die_area(frozen) != die_area(eco):
        faults.append(f"die area {die_area(eco)} differs from {die_area(frozen)}")

    frozen_pins = section(frozen, "PINS").splitlines()
    eco_pins = section(eco, "PINS").splitlines()
    pins_differ = sum(a != b for a, b in zip(frozen_pins, eco_pins)) + abs(len(frozen_pins) - len(eco_pins))
    if pins_differ:
        faults.append(f"{pins_differ} lines of PINS differ")

    frozen_macros = macros(frozen, args.macro)
    eco_macros = macros(eco, args.macro)
    if not frozen_macros:
        faults.append(f"no macro named {args.macro}* in the frozen layout")
    moved = sorted(name for name in frozen_macros if eco_macros.get(name) != frozen_macros[name])
    added = sorted(set(eco_macros) - set(frozen_macros))
    if moved or added:
        faults.append(f"macros moved or missing: {moved[:4]}, added: {added[:4]}")

    frozen_grid = section(frozen, "SPECIALNETS")
    eco_grid = section(eco, "SPECIALNETS")
    if frozen_grid != eco_grid:
        differ = sum(a != b for a, b in zip(frozen_grid.splitlines(), eco_grid.splitlines()))
        faults.append(f"SPECIALNETS differ ({differ} lines, {len(frozen_grid.splitlines())} "
                      f"against {len(eco_grid.splitlines())})")

    print(f"eco compare: die area, {len(frozen_pins)} lines of pins, {len(frozen_macros)} macros, "
          f"{len(frozen_grid.splitlines())} lines of grid against the frozen layout")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("PASS outline, pins, macros and grid as frozen")


if __name__ == "__main__":
    main()
