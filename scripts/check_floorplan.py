#!/usr/bin/env python3
"""Hold the placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import collections
import math
import pathlib
import re
import statistics
import sys
import tomllib

# targets of the specification
ASPECT = 1.6
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
KEPT_M6_SHARE = 1 / 3
SCAN_CHAINS = 4
TAP_REACH = 30.0
PIN_SIDE = "west"
PIN_LAYER = "M6"
MACRO_ORIENTATION = "N"
LOWEST_SIGNAL_LAYER = "M2"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
LANE = re.compile(r"lanes?[^0-9a-z.]{0,3}([0-3])\b", re.I)
WEST_UNITS = ("u_prim_queue", "u_walker", "u_free_list", "u_drain")
LANE_UNITS = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")

Macro = collections.namedtuple("Macro", "width height kind pins")
Component = collections.namedtuple("Component", "name master x y orient")
Pin = collections.namedtuple("Pin", "name net use layer box")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"width": 0.0, "height": 0.0, "kind": "", "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["width"] = float(words[1])
                macros[name]["height"] = float(words[3])
            elif name and words[0] == "CLASS" and not macros[name]["kind"]:
                macros[name]["kind"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                macros[name]["pins"][words[1]] = ""
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {name: Macro(**value) for name, value in macros.items()}


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((y / units, x / units, (x + count * step) / units))
    parts = sections(text)

    components = []
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append(Component(name, master, int(x) / units, int(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append(Component(entry.split()[1], entry.split()[2], None, None, None))

    pins = []
    for entry in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            if not place:
                pins.append(Pin(match.group(1), match.group(2), use.group(1) if use else "SIGNAL", layer, None))
                continue
            x, y = (int(value) for value in place.groups())
            x0, y0, x1, y1 = (int(value) for value in corners)
            box = ((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units)
            pins.append(Pin(match.group(1), match.group(2), use.group(1) if use else "SIGNAL", layer, box))

    blockages = []
    for layer, *corners in re.findall(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", parts.get("BLOCKAGES", "")):
        blockages.append((layer, tuple(int(value) / units for value in corners)))

    special_wires = []
    for layer, width, x0, y0, x1, y1 in re.findall(
            r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)",
            parts.get("SPECIALNETS", "")):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        half = int(width) / 2
        xs = sorted((int(x0), int(x1)))
        ys = sorted((int(y0), int(y1)))
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        special_wires.append((layer, tuple(value / units for value in box)))

    nets = {}
    for entry in parts.get("NETS", "").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        body = match.group(2).split("+", 1)[0]
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "blockages": blockages, "special_wires": special_wires, "nets": nets}


def read_plan(path):
    plan = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if not match:
            continue
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(2))]
        plan[match.group(1)] = numbers[0] if len(numbers) == 1 and "{" not in match.group(2) else numbers
    return plan


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, name, passed, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name:<24} {detail}")
        self.failures += 0 if passed else 1

    def note(self, name, detail):
        self.lines.append(f"      {name:<24} {detail}")


def cell_area(design, lef, include_macros=True):
    area = 0.0
    for component in design["components"]:
        macro = lef[component.master]
        if macro.kind.startswith("BLOCK") and not include_macros:
            continue
        area += macro.width * macro.height
    return area


def check_outline(report, design, scan_design, plan, lef):
    die = design["die"]
    margin = plan["margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("settings", plan["aspect"] == ASPECT and plan["utilization"] == UTILIZATION,
                 f"aspect {plan['aspect']:g}, utilization {plan['utilization']:g} (targets {ASPECT:g}, {UTILIZATION:g})")
    aspect = height / width
    report.check("aspect", abs(aspect - ASPECT) <= 0.01 * ASPECT,
                 f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1, long side vertical")
    rows_inside = all(core[0] - 1e-6 <= x0 and x1 <= core[2] + 1e-6 and core[1] - 1e-6 <= y <= core[3]
                      for y, x0, x1 in design["rows"])
    report.check("rows", rows_inside and design["rows"], f"{len(design['rows'])} rows inside the core")
    start = cell_area(scan_design, lef) / (width * height)
    report.check("start utilization", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * start:.1f}% after scan, before repair (target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f})")
    report.note("placed utilization", f"{100 * cell_area(design, lef) / (width * height):.1f}% after repair")
    return core


def check_macros(report, design, lef, plan, core):
    macros = [c for c in design["components"] if lef[c.master].kind.startswith("BLOCK")]
    faults = []
    for macro in macros:
        if macro.orient != MACRO_ORIENTATION:
            faults.append(f"{macro.name} {macro.orient}")
    report.check("macro orientation", macros and not faults,
                 f"{len(macros)} macros, pins facing west ({MACRO_ORIENTATION})" if not faults else ", ".join(faults))

    columns = collections.defaultdict(list)
    for macro in macros:
        lane = LANE.search(macro.name.replace("\\", ""))
        right = round(macro.x + lef[macro.master].width, 3)
        columns[right].append((int(lane.group(1)) if lane else -1, macro))
    expected = {round(plan["middle_x"] + plan["column_width"], 3): {0, 1}, round(core[2], 3): {2, 3}}
    faults = []
    for right, lanes in expected.items():
        found = columns.get(right, [])
        if {lane for lane, _ in found} != lanes or len(found) != 4:
            faults.append(f"column at x {right}: lanes {sorted(lane for lane, _ in found)}, expected {sorted(lanes)}")
            continue
        lowest_group = min(m.y for _, m in found if "128x64" in m.master)
        highest_state = max(m.y + lef[m.master].height for _, m in found if "32x46" in m.master)
        if highest_state > lowest_group + 1e-6:
            faults.append(f"column at x {right}: group buffers not above the bin-state macros")
    if len(columns) != 2:
        faults.append(f"{len(columns)} columns")
    report.check("macro columns", not faults,
                 "lanes 0 and 1 in the middle column, 2 and 3 flush with the east edge, group buffers on top"
                 if not faults else "; ".join(faults))
    return macros


def check_keepouts(report, design, lef, plan, macros):
    halos = []
    for macro in macros:
        size = lef[macro.master]
        halos.append((macro.x - plan["halo_x"] + 1e-6, macro.y - plan["halo_y"] + 1e-6,
                      macro.x + size.width + plan["halo_x"] - 1e-6, macro.y + size.height + plan["halo_y"] - 1e-6))
    intruders = []
    for component in design["components"]:
        size = lef[component.master]
        if size.kind.startswith("BLOCK") or component.x is None:
            continue
        box = (component.x, component.y, component.x + size.width, component.y + size.height)
        if any(overlaps(box, halo) for halo in halos):
            intruders.append(component.name)
    report.check("macro halos", not intruders,
                 f"no cell within {plan['halo_x']:g} um (x) and {plan['halo_y']:g} um (y) of a macro"
                 if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")

    die = design["die"]
    bands = [tuple(plan["m6_keep_bands"][i:i + 2]) for i in range(0, len(plan["m6_keep_bands"]), 2)]
    blocked = [box for layer, box in design["blockages"] if layer == "M6"]
    uncovered = [band for band in bands
                 if not any(box[0] <= die[0] and box[2] >= die[2] and box[1] <= band[0] + 1e-6 and box[3] >= band[1] - 1e-6
                            for box in blocked)]
    pitch, offset = plan["m6_pitch"], plan["m6_offset"]
    tracks = int((die[3] - offset) / pitch) + 1
    kept = sum(1 for track in range(tracks)
               if any(low <= offset + track * pitch <= high for low, high in bands))
    share = kept / tracks
    report.check("kept M6 bands", not uncovered and abs(share - KEPT_M6_SHARE) <= 0.02,
                 f"{len(bands)} bands, {kept} of {tracks} M6 tracks ({100 * share:.1f}%) blocked over the whole width"
                 + (f"; {len(uncovered)} bands without a blockage" if uncovered else ""))

    in_bands = [box for layer, box in design["special_wires"] if layer == "M6"
                and any(box[1] < high and low < box[3] for low, high in bands)]
    in_bands += [pin.box for pin in design["pins"] if pin.layer == "M6" and pin.box
                 and any(pin.box[1] < high and low < pin.box[3] for low, high in bands)]
    report.check("M6 bands clear", not in_bands,
                 "no supply strap or pin of the slice in a kept band" if not in_bands
                 else f"{len(in_bands)} shapes, such as y {in_bands[0][1]:.3f}-{in_bands[0][3]:.3f}")
    return bands


def check_pins(report, design, plan):
    die = design["die"]
    signals = [pin for pin in design["pins"] if pin.use not in ("POWER", "GROUND")]
    faults = []
    for pin in signals:
        if pin.box is None:
            faults.append(f"{pin.name} unplaced")
        elif pin.layer != PIN_LAYER:
            faults.append(f"{pin.name} on {pin.layer}")
        elif pin.box[0] > die[0] + 1e-6:
            faults.append(f"{pin.name} at x {pin.box[0]:.3f}, off the west edge")
    straps = [box for layer, box in design["special_wires"] if layer == PIN_LAYER]
    crossing = [pin.name for pin in signals if pin.box and any(overlaps(pin.box, box) for box in straps)]
    faults += [f"{name} on a supply strap" for name in crossing]
    report.check("pin side", signals and not faults,
                 f"{len(signals)} signal pins on the {PIN_SIDE} edge on {PIN_LAYER}" if not faults
                 else f"{len(faults)} faults, such as {faults[0]}")
    clock = [pin for pin in signals if pin.name == "clk" and pin.box]
    if clock:
        middle = (clock[0].box[1] + clock[0].box[3]) / 2
        reach = plan["band_period"] * plan["m6_pitch"] / 2
        report.check("clock pin", abs(middle - (die[1] + die[3]) / 2) <= reach,
                     f"clk at y {middle:.3f} um, die height {die[3] - die[1]:.3f} um")
    else:
        report.check("clock pin", False, "no placed pin clk")


def check_layers(report, design, flow_setup, limits):
    top = limits.get("routing", {}).get("top_layer")
    match = re.search(r"set signal_layers (\S+)-(\S+)", pathlib.Path(flow_setup).read_text())
    if not match or not top:
        report.check("routing layers", False, f"setting in {flow_setup} or limit top_layer missing")
        return
    low, high = match.groups()
    shapes = [layer for layer, _ in design["special_wires"]] + [pin.layer for pin in design["pins"]]
    highest = max(shapes, key=LAYERS.index) if shapes else ""
    passed = low == LOWEST_SIGNAL_LAYER and high == top and LAYERS.index(highest) <= LAYERS.index(top)
    report.check("routing layers", passed,
                 f"signals {low} to {high} (limit {top}), highest grid or pin shape {highest}")


def check_taps(report, design, lef):
    height = 0.27
    segments = sorted(design["rows"])
    taps = collections.defaultdict(list)
    by_row = collections.defaultdict(list)
    for index, (y, x0, x1) in enumerate(segments):
        by_row[round(y, 3)].append(index)

    def segment_of(x, y):
        for index in by_row.get(round(y, 3), []):
            _, x0, x1 = segments[index]
            if x0 - 1e-6 <= x <= x1 + 1e-6:
                return index
        return None

    cells = []
    for component in design["components"]:
        size = lef[component.master]
        if size.kind.startswith("BLOCK") or component.x is None:
            continue
        centre = component.x + size.width / 2
        index = segment_of(centre, component.y)
        if "WELLTAP" in size.kind or component.master.startswith("TAPCELL"):
            if index is not None:
                taps[index].append(centre)
        else:
            cells.append((component.name, centre, component.y, index))
    for index in taps:
        taps[index].sort()

    def nearest(index, x, reach_low, reach_high):
        row = taps.get(index, [])
        position = bisect.bisect_left(row, x)
        best = math.inf
        for candidate in row[max(0, position - 1):position + 1]:
            if reach_low <= candidate <= reach_high:
                best = min(best, abs(candidate - x))
        return best

    far = []
    for name, x, y, index in cells:
        if index is None:
            far.append((name, math.inf))
            continue
        _, x0, x1 = segments[index]
        worst = 0.0
        for neighbour_y in (y - height, y + height):
            best = nearest(index, x, x0, x1)
            for other in by_row.get(round(neighbour_y, 3), []):
                _, ox0, ox1 = segments[other]
                best = min(best, nearest(other, x, max(x0, ox0), min(x1, ox1)))
            worst = max(worst, best)
        if worst > TAP_REACH:
            far.append((name, worst))
    report.check("taps", not far,
                 f"{len(cells)} cells within {TAP_REACH:g} um of a tap along both wells, "
                 f"{sum(len(row) for row in taps.values())} taps" if not far
                 else f"{len(far)} cells too far, such as {far[0][0]} at {far[0][1]:.1f} um")


def check_units(report, design, lef, plan):
    """Registers keep their unit's name, so their places show where each unit sits."""
    places = collections.defaultdict(list)
    for component in design["components"]:
        unit = component.name.replace("\\", "").split(".")[0]
        if unit in WEST_UNITS + LANE_UNITS and REGISTER.match(component.master) and component.x is not None:
            places[unit].append(component.x + lef[component.master].width / 2)
    missing = [unit for unit in WEST_UNITS + LANE_UNITS if not places[unit]]
    if missing:
        report.check("unit places", False, f"no registers of {', '.join(missing)}")
        return
    middle = {unit: statistics.median(xs) for unit, xs in places.items()}
    west_edge = plan["middle_x"]
    east_edge = plan["middle_x"] + plan["column_width"]
    band = statistics.median([x for unit in WEST_UNITS for x in places[unit]])
    lanes_west = statistics.median([x for unit in LANE_UNITS[:2] for x in places[unit]])
    faults = [unit for unit in WEST_UNITS + LANE_UNITS[:2] if middle[unit] >= west_edge]
    faults += [unit for unit in LANE_UNITS[2:] if middle[unit] <= east_edge]
    if band >= lanes_west:
        faults.append("the west band lies east of lanes 0 and 1")
    report.check("unit places", not faults,
                 f"median x of the registers: queue, walker, free list, drain {band:.1f} um, "
                 f"lanes 0 and 1 {lanes_west:.1f} um, middle column {west_edge:.1f} um, lanes 2 and 3 "
                 f"{statistics.median([x for unit in LANE_UNITS[2:] for x in places[unit]]):.1f} um"
                 if not faults else "misplaced: " + ", ".join(faults))


def check_scan(report, design):
    masters = {c.name: c.master for c in design["components"]}
    plain = [name for name, master in masters.items() if REGISTER.match(master) and not master.startswith("SDF")]
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    report.check("scan flops", scan_flops and not plain,
                 f"{len(scan_flops)} scan flops, no plain register" if not plain
                 else f"{len(plain)} registers without scan, such as {plain[0]}")

    loads = collections.defaultdict(list)
    port_net = {}
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[pin] = net
            loads[net].append((owner, pin))
            pin_net[(owner, pin)] = net

    def reached(net):
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN":
                    ports.append(pin)
                elif pin == "SI" and owner in scan_flops:
                    found.append(owner)
                elif pin == "A" and (BUFFER.match(masters.get(owner, "")) or INVERTER.match(masters.get(owner, ""))):
                    output = pin_net.get((owner, "Y"))
                    if output:
                        todo.append(output)
        return found, ports

    lengths, faults, visited = [], [], set()
    for chain in range(SCAN_CHAINS):
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = port_net.get(start)
        length = 0
        while net is not None:
            flops, ports = reached(net)
            if end in ports and not flops:
                break
            if len(flops) != 1:
                faults.append(f"chain {chain} splits or ends after {length} flops")
                break
            flop = flops[0]
            if flop in visited:
                faults.append(f"chain {chain} meets {flop} twice")
                break
            visited.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        else:
            faults.append(f"chain {chain} has no start")
        lengths.append(length)
    missing = scan_flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"unbalanced lengths {lengths}")
    report.check("scan chains", not faults,
                 f"{SCAN_CHAINS} chains of {', '.join(map(str, lengths))} flops, from scan_in to scan_out"
                 if not faults else "; ".join(faults))

    # the enable may pass buffers and pairs of inverters
    enable = port_net.get("scan_en")
    polarity = {}
    todo = [(enable, 0)] if enable else []
    while todo:
        current, inverted = todo.pop()
        if current in polarity:
            continue
        polarity[current] = inverted
        for owner, pin in loads[current]:
            master = masters.get(owner, "")
            if pin == "A" and pin_net.get((owner, "Y")) and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((pin_net[(owner, "Y")], inverted ^ bool(INVERTER.match(master))))
    enable_nets = {net for net, inverted in polarity.items() if not inverted}
    loose = [flop for flop in scan_flops if pin_net.get((flop, "SE")) not in enable_nets]
    report.check("scan enable", enable and not loose,
                 f"every SE pin on scan_en, {len(enable_nets)} nets with buffers" if not loose
                 else f"{len(loose)} SE pins elsewhere, such as {loose[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", required=True, help="DEF after scan stitching, before repair")
    parser.add_argument("--plan", required=True, help="settings written by the floorplan")
    parser.add_argument("--setup", default="flow/bin_slice/setup.tcl", help="the slice's flow settings")
    parser.add_argument("--limits", required=True, help="the slice's locked limits")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.placed)
    scan_design = read_def(args.scan_def)
    plan = read_plan(args.plan)
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    unknown = sorted({c.master for c in design["components"] + scan_design["components"]} - set(lef))
    if unknown:
        sys.exit(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [c.name for c in design["components"] if c.x is None]

    report = Report()
    report.check("placed", not unplaced and design["components"],
                 f"{len(design['components'])} instances placed" if not unplaced
                 else f"{len(unplaced)} unplaced, such as {unplaced[0]}")
    core = check_outline(report, design, scan_design, plan, lef)
    macros = check_macros(report, design, lef, plan, core)
    check_keepouts(report, design, lef, plan, macros)
    check_pins(report, design, plan)
    check_layers(report, design, args.setup, limits)
    check_taps(report, design, lef)
    check_units(report, design, lef, plan)
    check_scan(report, design)

    print("\n".join(report.lines))
    if report.failures:
        print(f"{report.failures} checks failed")
        sys.exit(1)
    print("floorplan check passed")


if __name__ == "__main__":
    main()
