#!/usr/bin/env python3
"""Hold the routed slice to the targets that sign-off does not measure."""

import argparse
import collections
import pathlib
import re
import sys
import tomllib

from check_floorplan import LAYERS, Report, check_pins, check_scan, read_def, read_lef, read_plan, sections

# targets of the specification
MAX_SKEW_PS = 80.0
SKEW_CORNERS = ("SS", "FF")
MAX_SLVT_SHARE = 0.32
LOWEST_SIGNAL_LAYER = "M2"
KEPT_LAYER = "M6"

# a routed core above this share of cells, taps and macros left no room for
# an ECO in earlier blocks of this kit
MAX_UTILIZATION = 0.70

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL = re.compile(r"^(FILLER|DECAP)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VIA_LAYERS = {"V1": ("M1", "M2"), "V2": ("M2", "M3"), "V3": ("M3", "M4"), "V4": ("M4", "M5"),
              "V5": ("M5", "M6"), "V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


def read_vias(text, units):
    """Metal layers and M6 shapes of each via that the DEF or the technology names."""
    vias = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", sections_vias(text), re.S | re.M):
        name, body = match.groups()
        layers = set(re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)[0]) if "LAYERS" in body else set()
        layers |= set(re.findall(r"\+\s+RECT\s+(\S+)", body))
        vias[name] = {layer for layer in layers if layer in LAYERS}
    return vias


def sections_vias(text):
    match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    return match.group(1) if match else ""


def via_layers(name, vias):
    if name in vias and vias[name]:
        return vias[name]
    match = re.search(r"(?:VIA|V)(\d)(\d)?", name.upper())
    if not match:
        return set()
    low = int(match.group(1))
    return {f"M{low}", f"M{low + 1}"}


def routed_shapes(def_path, units):
    """Each signal net's wires as (net, layer, x0, y0, x1, y1) in microns, vias as points on their layers."""
    text = pathlib.Path(def_path).read_text()
    vias = read_vias(text, units)
    nets = sections(text).get("NETS", "")
    shapes = []
    for entry in nets.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, body = match.groups()
        routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*)", body, re.S)
        if not routed:
            continue
        for piece in re.split(r"\s+NEW\s+", routed.group(1)):
            piece = re.split(r"\s+\+\s+(?!RECT|MASK)", piece)[0]
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = []
            last = [None, None]
            for x, y, via in re.findall(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)\s*(?:MASK\s+\d+\s+)?([A-Za-z]\w*)?", piece):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = [x, y]
                points.append((x / units, y / units))
                if via and via not in ("RECT", "MASK", "VIRTUAL", "NEW"):
                    for via_layer in via_layers(via, vias):
                        shapes.append((name, via_layer, x / units, y / units, x / units, y / units))
            for first, second in zip(points, points[1:]):
                shapes.append((name, layer, first[0], first[1], second[0], second[1]))
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", piece):
                if points:
                    x0, y0, x1, y1 = (int(value) / units for value in rect)
                    px, py = points[-1]
                    shapes.append((name, layer, px + x0, py + y0, px + x1, py + y1))
    return shapes


def check_skew(report, clock_report):
    path = pathlib.Path(clock_report)
    if not path.exists():
        report.check("skew", False, f"no report {clock_report}")
        return
    found = {}
    for corner, spread in re.findall(r"^corner (\S+) clock \S+ pins \d+ latency \S+ to \S+ spread (-?[0-9.]+)",
                                     path.read_text(), re.M):
        found[corner] = float(spread)
    missing = [corner for corner in SKEW_CORNERS if corner not in found]
    if missing:
        report.check("skew", False, f"no spread for {', '.join(missing)} in {clock_report}")
        return
    worst = max(found[corner] for corner in SKEW_CORNERS)
    report.check("skew", worst <= MAX_SKEW_PS,
                 ", ".join(f"{corner} {found[corner]:.1f} ps" for corner in SKEW_CORNERS)
                 + f" across the clock pins on extracted wires (limit {MAX_SKEW_PS:g})")


def check_thresholds(report, design):
    counts = collections.Counter()
    unknown = []
    for component in design["components"]:
        if PHYSICAL.match(component.master) or component.master.startswith("fakeregfile"):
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
                 f"{100 * share:.1f}% of {total} cells (limit {100 * MAX_SLVT_SHARE:.0f}), "
                 f"LVT {100 * counts['L'] / total:.1f}%, RVT {100 * counts['R'] / total:.1f}%")


def check_utilization(report, design, lef, plan):
    die = design["die"]
    margin = plan["margin"]
    core = (die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)
    used = 0.0
    fill = 0.0
    for component in design["components"]:
        macro = lef[component.master]
        if FILL.match(component.master):
            fill += macro.width * macro.height
        else:
            used += macro.width * macro.height
    share = used / core
    report.check("utilization", share <= MAX_UTILIZATION,
                 f"{100 * share:.1f}% of the core in cells, taps and macros (limit {100 * MAX_UTILIZATION:.0f}), "
                 f"fill {100 * fill / core:.1f}%, started at {100 * plan['utilization']:.0f}%")


def check_routing(report, shapes, design, plan, limits):
    top = limits.get("routing", {}).get("top_layer")
    if not top:
        report.check("routing layers", False, "limit top_layer missing")
        return
    if not shapes:
        report.check("routing layers", False, "no routed signal wire in the DEF")
        return
    supplies = {pin.net for pin in design["pins"] if pin.use in ("POWER", "GROUND")}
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
                 f"{LOWEST_SIGNAL_LAYER} to {top})" if not faults
                 else ", ".join(f"{count} shapes on {layer}" for layer, count in faults.items()))

    half_width = plan["m6_pitch"] / 4
    bands = plan["m6_keep_bands"]
    bands = [bands[index:index + 2] for index in range(0, len(bands), 2)]
    inside = []
    for net, layer, x0, y0, x1, y1 in shapes:
        if layer != KEPT_LAYER or net in supplies:
            continue
        low_y, high_y = min(y0, y1) - half_width, max(y0, y1) + half_width
        # the pins at the west edge reach into no band, so a wire there is
        # one that the router put in a band
        for band_low, band_high in bands:
            if low_y < band_high - 1e-6 and band_low + 1e-6 < high_y:
                inside.append(net)
                break
    report.check("kept M6 bands", not inside,
                 f"no signal wire or via of the slice in the {len(bands)} kept M6 bands" if not inside
                 else f"{len(inside)} M6 shapes in kept bands, such as on {inside[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="final", required=True, help="routed DEF")
    parser.add_argument("--plan", required=True, help="settings written by the floorplan")
    parser.add_argument("--clock", required=True, help="clock arrivals on extracted wires")
    parser.add_argument("--limits", required=True, help="the slice's locked limits")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.final)
    plan = read_plan(args.plan)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    unknown = sorted({c.master for c in design["components"]} - set(lef))
    if unknown:
        sys.exit(f"no LEF for {', '.join(unknown[:5])}")

    report = Report()
    unplaced = [c.name for c in design["components"] if c.x is None]
    report.check("placed", not unplaced and design["components"],
                 f"{len(design['components'])} instances placed" if not unplaced
                 else f"{len(unplaced)} unplaced, such as {unplaced[0]}")
    check_skew(report, args.clock)
    check_thresholds(report, design)
    check_utilization(report, design, lef, plan)
    check_pins(report, design, plan)
    check_scan(report, design)
    check_routing(report, routed_shapes(args.final, design["units"]), design, plan, limits)

    print("\n".join(report.lines))
    if report.failures:
        print(f"{report.failures} checks failed")
        sys.exit(1)
    print("layout check passed")


if __name__ == "__main__":
    main()
