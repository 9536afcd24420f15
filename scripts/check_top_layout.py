#!/usr/bin/env python3
"""Hold the routed top to the targets that sign-off does not measure.

Placement, the SLVT share of the top's own cells, utilization of the core,
pin sides and routing layers, from the routed DEF. Skew across the hierarchy
is measured flat by scripts/flat_timing.tcl.
"""

import argparse
import collections
import pathlib
import sys
import tomllib

from check_floorplan import LAYERS, Report, read_def, read_lef
from check_layout import FILL, PHYSICAL, THRESHOLD, routed_shapes

# targets of the specification
MAX_SLVT_SHARE = 0.32
LOWEST_SIGNAL_LAYER = "M2"
SLICE = "bin_slice"

# a routed core above this share of cells and taps, outside the slices,
# leaves no room for an ECO
MAX_UTILIZATION = 0.70

# the AXI4 master is on the north edge, every other port on the west edge
NORTH_PREFIXES = ("axi_",)


def is_slice(component):
    return component.master == SLICE


def check_thresholds(report, design):
    counts = collections.Counter()
    unknown = []
    for component in design["components"]:
        if PHYSICAL.match(component.master) or is_slice(component):
            continue
        match = THRESHOLD.search(component.master)
        if not match:
            unknown.append(component.master)
            continue
        counts[match.group(1)] += 1
    total = sum(counts.values())
    if unknown or not total:
        report.check("SLVT share", False, f"no threshold for {unknown[0]}" if unknown else "no cells")
        return
    share = counts["SL"] / total
    report.check("SLVT share", share <= MAX_SLVT_SHARE,
                 f"{100 * share:.1f}% of the top's {total} cells (limit {100 * MAX_SLVT_SHARE:.0f}), "
                 f"LVT {100 * counts['L'] / total:.1f}%, RVT {100 * counts['R'] / total:.1f}%")


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    height = min(b[0] - a[0] for a, b in zip(sorted(rows), sorted(rows)[1:])) if len(rows) > 1 else 0.27
    return (min(row[1] for row in rows), min(row[0] for row in rows),
            max(row[2] for row in rows), max(row[0] for row in rows) + height)


def check_utilization(report, design, lef):
    core = core_box(design)
    if core is None:
        report.check("utilization", False, "no rows in the DEF")
        return
    area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    fill = 0.0
    blocks = 0.0
    for component in design["components"]:
        macro = lef[component.master]
        if FILL.match(component.master):
            fill += macro.width * macro.height
        elif is_slice(component):
            blocks += macro.width * macro.height
        else:
            used += macro.width * macro.height
    # the slices are hard blocks: the top's own cells are judged against the
    # core that the slices leave free, as for standard cells beside macros
    free = area - blocks
    share = used / free
    report.check("utilization", share <= MAX_UTILIZATION,
                 f"{100 * share:.1f}% of the core outside the slices in the top's cells and taps "
                 f"(limit {100 * MAX_UTILIZATION:.0f}); the slices cover {100 * blocks / area:.1f}% of the core, "
                 f"fill {100 * fill / free:.1f}% of the rest")


def check_pins(report, design, lef):
    die = design["die"]
    slices = [c for c in design["components"] if is_slice(c)]
    if not slices:
        report.check("pin sides", False, "no slice in the DEF")
        return
    first_column = min(c.x for c in slices)
    column_east = max(c.x + lef[c.master].width for c in slices if abs(c.x - first_column) < 1e-6)
    signals = [pin for pin in design["pins"] if pin.use not in ("POWER", "GROUND")]
    faults = []
    north = west = 0
    for pin in signals:
        if pin.box is None:
            faults.append(f"{pin.name} unplaced")
        elif pin.name.startswith(NORTH_PREFIXES):
            if pin.box[3] < die[3] - 1e-6:
                faults.append(f"{pin.name} at y {pin.box[3]:.3f}, off the north edge")
            elif pin.box[2] > column_east + 1e-6:
                faults.append(f"{pin.name} at x {pin.box[2]:.3f}, east of the first column ({column_east:.3f})")
            else:
                north += 1
        elif pin.box[0] > die[0] + 1e-6:
            faults.append(f"{pin.name} at x {pin.box[0]:.3f}, off the west edge")
        else:
            west += 1
    report.check("pin sides", signals and not faults,
                 f"{west} signal pins on the west edge, {north} AXI4 pins on the north edge west of "
                 f"x {column_east:.1f} um" if not faults else f"{len(faults)} faults, such as {faults[0]}")


def check_routing(report, shapes, design, limits):
    top = limits.get("routing", {}).get("top_layer")
    if not top:
        report.check("routing layers", False, "limit top_layer missing")
        return
    if not shapes:
        report.check("routing layers", False, "no routed signal wire in the DEF")
        return
    supplies = {pin.net for pin in design["pins"] if pin.use in ("POWER", "GROUND")} | {"VDD", "VSS"}
    low, high = LAYERS.index(LOWEST_SIGNAL_LAYER), LAYERS.index(top)
    faults = collections.Counter()
    used = collections.Counter()
    for net, layer, *_ in shapes:
        if net in supplies:
            continue
        used[layer] += 1
        if layer not in LAYERS or not low <= LAYERS.index(layer) <= high:
            faults[layer] += 1
    # M1 is reached only inside the cells' pins, by the vias down to them
    faults.pop("M1", None)
    report.check("routing layers", not faults,
                 f"signal wires and vias on {', '.join(layer for layer in LAYERS if used[layer])} (limit "
                 f"{LOWEST_SIGNAL_LAYER} to {top}); M8 and M9 carry the supplies alone" if not faults
                 else ", ".join(f"{count} shapes on {layer}" for layer, count in faults.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True, help="routed DEF")
    parser.add_argument("--limits", required=True, help="the top's locked limits")
    parser.add_argument("--lef", action="append", required=True, help="cell and block LEF")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.final)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    unknown = sorted({c.master for c in design["components"]} - set(lef))
    if unknown:
        sys.exit(f"no LEF for {', '.join(unknown[:5])}")

    report = Report()
    unplaced = [c.name for c in design["components"] if c.x is None]
    slices = sum(1 for c in design["components"] if is_slice(c))
    report.check("placed", not unplaced and slices == 8,
                 f"{len(design['components'])} instances placed, {slices} slices" if not unplaced
                 else f"{len(unplaced)} unplaced, such as {unplaced[0]}")
    check_thresholds(report, design)
    check_utilization(report, design, lef)
    check_pins(report, design, lef)
    check_routing(report, routed_shapes(args.final, design["units"]), design, limits)

    print("\n".join(report.lines))
    if report.failures:
        print(f"{report.failures} checks failed")
        sys.exit(1)
    print("layout check passed")


if __name__ == "__main__":
    main()
