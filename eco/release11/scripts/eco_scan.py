#!/usr/bin/env python3
"""Give a synthesized netlist the scan chains of a routed one.

The routed slice holds scan flops stitched into chains, while synthesis of
changed RTL gives plain flops. Each register of the synthesized netlist
takes the cell of the register of the same name in the routed netlist, its
scan input from the register that precedes it in the routed chain (or from
the chain's scan input port) and its scan enable from the scan enable port.
Each scan output port is driven by the last register of its chain through a
buffer, in place of the tie cell that synthesis put there. Buffers and
inverters between the chain's registers are followed, so repair buffers on
the routed chains do not matter.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    """Return the header lines, the instances and the rest of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body_start = text.index("module")
    body_end = text.rindex("endmodule")
    statements = text[body_start:body_end].split(";")
    header, instances, other = [], {}, []
    order = []
    for statement in statements:
        stripped = statement.strip()
        if not stripped:
            continue
        word = stripped.split()[0]
        if word in ("module", "input", "output", "inout", "wire", "assign"):
            header.append(stripped)
            continue
        match = STATEMENT.match(stripped)
        if not match:
            sys.exit(f"eco_scan: cannot read the statement '{stripped[:80]}'")
        cell, name, pins = match.groups()
        key = name[1:] if name.startswith("\\") else name
        instances[key] = (cell, dict(PIN.findall(pins)))
        order.append((key, name))
    return header, instances, order


def drivers(instances, output_pins):
    """Map each net to the instance and pin that drive it."""
    driven = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in output_pins:
                driven[net] = (name, pin)
    return driven


def source(net, instances, driven, buffers):
    """Follow buffers and inverter pairs back from a net; give the net and its polarity."""
    inverted = False
    seen = set()
    while net in driven and net not in seen:
        seen.add(net)
        name, pin = driven[net]
        cell = instances[name][0]
        match = re.match(r"(BUF|HB\d|INV)x", cell)
        if not match:
            break
        kind = buffers[match.group(1)]
        inverted ^= kind == "inverter"
        net = instances[name][1]["A"]
    return net, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="routed netlist with the scan chains")
    parser.add_argument("--synth", required=True, help="synthesized netlist without them")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    args = parser.parse_args()

    buffers = {"BUF": "buffer", "HB1": "buffer", "HB2": "buffer", "HB3": "buffer", "HB4": "buffer",
               "INV": "inverter"}
    outputs = {"Y", "QN", "Q", "L", "H", "GCLK", "QA", "QB"}

    _, routed, _ = read_netlist(args.routed)
    routed_driven = drivers(routed, outputs)
    scan_in_port = re.compile(rf"^{re.escape(args.scan_in)}\[(\d+)\]$")

    # each routed scan flop: its cell and what drives its scan input
    chain_source = {}
    routed_cells = {}
    for name, (cell, pins) in routed.items():
        if not cell.startswith("SDFH"):
            continue
        routed_cells[name] = cell
        net, inverted = source(pins["SI"], routed, routed_driven, buffers)
        if inverted:
            sys.exit(f"eco_scan: the scan input of {name} comes through an odd number of inverters")
        if scan_in_port.match(net):
            chain_source[name] = ("port", net)
        elif net in routed_driven and routed_driven[net][1] == "QN" and routed_driven[net][0] in routed:
            chain_source[name] = ("register", routed_driven[net][0])
        else:
            sys.exit(f"eco_scan: the scan input of {name} comes from {net}, neither a port nor a register")

    scan_out_source = {}
    for index in range(64):
        port = f"{args.scan_out}[{index}]"
        if port not in routed_driven:
            continue
        net, inverted = source(port, routed, routed_driven, buffers)
        if inverted or net not in routed_driven or routed_driven[net][1] != "QN":
            sys.exit(f"eco_scan: {port} is not driven by a register through buffers")
        scan_out_source[port] = routed_driven[net][0]

    header, synth, order = read_netlist(args.synth)
    synth_registers = {name for name, (cell, _) in synth.items() if cell.startswith("DFFHQN")}
    missing = sorted(synth_registers ^ set(routed_cells))
    if missing:
        sys.exit(f"eco_scan: {len(missing)} registers are in one netlist only, such as {missing[:3]}")

    removed = set()
    for port in scan_out_source:
        ties = [name for name, (cell, pins) in synth.items() if cell.startswith("TIELO") and pins.get("L") == port]
        if len(ties) != 1:
            sys.exit(f"eco_scan: {port} has {len(ties)} tie cells in the synthesized netlist")
        removed.add(ties[0])

    lines = []
    for name, written in order:
        if name in removed:
            continue
        cell, pins = synth[name]
        if name in synth_registers:
            kind, origin = chain_source[name]
            cell = routed_cells[name]
            pins = dict(pins)
            pins["SE"] = args.scan_enable
            pins["SI"] = origin if kind == "port" else synth[origin][1]["QN"]
        text = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {cell} {written} ({text});")
    for index, (port, register) in enumerate(sorted(scan_out_source.items())):
        lines.append(f"  {args.buffer} eco_scan_out_{index} (.A({synth[register][1]['QN']}), .Y({port}));")

    with open(args.out, "w") as out:
        out.write(f"// generated by scripts/eco_scan.py from {args.synth} and the chains of {args.routed}\n")
        for statement in header:
            if statement.startswith("module"):
                out.write(statement + ";\n")
            else:
                out.write("  " + statement + ";\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    print(f"eco_scan: {len(synth_registers)} registers on {len(scan_out_source)} chains, "
          f"{len(removed)} tie cells replaced")


if __name__ == "__main__":
    main()
