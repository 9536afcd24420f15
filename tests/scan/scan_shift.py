#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
from simulation import CheckError, finish, require_files, simulate, write_defines  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.problem = None


# connections list a bus from its left index
def port_index(module, port, position):
    msb, lsb = module.ranges[port]
    return msb - position if msb >= lsb else msb + position


def pin_position(module, port, index):
    msb, lsb = module.ranges[port]
    return msb - index if msb >= lsb else index - msb


def trace_chains(module, outputs, blocks, chain_count):
    drivers = {}
    for instance in module.instances:
        for pin in outputs.get(instance.cell, ()):
            for position, bit in enumerate(instance.pins.get(pin, [])):
                drivers[bit] = (instance, pin, position)
    aliases = {}
    for left, right in module.assigns:
        for bit, source in zip(left, right):
            aliases[bit] = source
    inputs = {f"scan_in[{index}]": index for index in range(chain_count)}

    chains = []
    for index in range(chain_count):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        visited = set()
        while chain.problem is None:
            if net in aliases:
                net = aliases[net]
                continue
            if net in inputs:
                if inputs[net] != index:
                    chain.problem = f"ends at {net}"
                break
            if net in visited:
                chain.problem = f"loops at net {net}"
                break
            visited.add(net)
            if net.startswith("1'b"):
                chain.problem = f"is tied to {net}"
                break
            if net not in drivers:
                chain.problem = f"net {net} has no driver"
                break
            instance, pin, position = drivers[net]
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(instance.name)
                net = instance.pins["SI"][0]
            elif BUFFER.match(instance.cell):
                net = instance.pins["A"][0]
            elif INVERTER.match(instance.cell):
                chain.inversions += 1
                net = instance.pins["A"][0]
            elif instance.cell in blocks and pin == "scan_out":
                block_module, block_chains = blocks[instance.cell]
                inner = block_chains[port_index(block_module, "scan_out", position)]
                if inner.problem:
                    chain.problem = f"{instance.name} chain {inner.index} {inner.problem}"
                    break
                chain.length += inner.length
                chain.inversions += inner.inversions
                chain.flops.append(f"{instance.name} chain {inner.index}")
                net = instance.pins["scan_in"][pin_position(block_module, "scan_in", inner.index)]
            else:
                chain.problem = f"stops at {instance.cell} {instance.name} pin {pin}"
        chains.append(chain)
    return chains


def scan_flops(module):
    return {instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)}


def parse_range(text, count):
    chosen = set()
    for part in text.split(","):
        first, _, last = part.partition("-")
        chosen.update(range(int(first), int(last or first) + 1))
    return sorted(index for index in chosen if index < count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, choices=["bin_slice", "bin_writer"])
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--simulator-options", default="")
    parser.add_argument("--chains", help="indices to check, such as 0-31 (default: all)")
    parser.add_argument("--extra", type=int, default=64, help="cycles compared after the longest chain fills")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    here = pathlib.Path(__file__).resolve().parent
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        sources = [args.cells, *args.models]
        if args.top == "bin_writer":
            if not args.slice_netlist:
                raise CheckError("the top needs --slice-netlist")
            sources.append(args.slice_netlist)
        sources.append(args.netlist)
        require_files(sources)
        outputs = netlist.output_pins([args.cells, *args.models])

        blocks = {}
        if args.top == "bin_writer":
            slice_module = netlist.read_netlist(args.slice_netlist).get("bin_slice")
            if slice_module is None:
                raise CheckError(f"{args.slice_netlist} has no module bin_slice")
            outputs["bin_slice"] = {port for port in slice_module.ports
                                    if slice_module.directions.get(port) == "output"}
            slice_chains = trace_chains(slice_module, outputs, {}, 4)
            blocks["bin_slice"] = (slice_module, slice_chains)
        module = netlist.read_netlist(args.netlist).get(args.top)
        if module is None:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        chain_count = module.ranges["scan_out"][0] + 1
        chains = trace_chains(module, outputs, blocks, chain_count)
        selected = parse_range(args.chains, chain_count) if args.chains else list(range(chain_count))

        # each scan flop on one chain
        owners = {}
        for chain in chains:
            for flop in chain.flops:
                if flop in owners:
                    failures.append(f"{flop} lies on chains {owners[flop]} and {chain.index}")
                owners[flop] = chain.index
        if not args.chains:
            unchained = scan_flops(module) - set(owners)
            if unchained:
                failures.append(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")

        # random bits, compared once the longest chain has filled
        longest = max((chains[index].length for index in selected if not chains[index].problem), default=0)
        cycles = longest + args.extra
        generator = random.Random(args.seed)
        stimulus = [[generator.randint(0, 1) for _ in range(chain_count)] for _ in range(cycles)]
        stimulus_file = work / "stimulus.txt"
        observed_file = work / "observed.txt"
        stimulus_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in stimulus))
        observed_file.unlink(missing_ok=True)

        defines = work / "scan_defines.svh"
        write_defines(defines, {
            "SCAN_CHAINS": chain_count,
            "SCAN_CYCLES": cycles,
            "SCAN_STIMULUS": str(stimulus_file.resolve()),
            "SCAN_OBSERVED": str(observed_file.resolve()),
            **({"SCAN_TOP_LEVEL": True} if args.top == "bin_writer" else {}),
        })
        log = simulate(args.simulator, args.simulator_options, [defines, *sources, here / "scan_tb.sv"],
                       "scan_tb", [], work, "scan_shift", args.timeout)
        if f"scan_tb: {cycles} cycles shifted" not in log:
            raise CheckError(f"the testbench did not finish, see {work / 'scan_shift.log'}")
        observed = [line.strip()[::-1] for line in observed_file.read_text().splitlines()]
        if len(observed) != cycles or any(len(row) != chain_count for row in observed):
            raise CheckError(f"{observed_file} has {len(observed)} rows, expected {cycles} of {chain_count} bits")
    except CheckError as error:
        print(f"FAIL {error}")
        print("scan shift: FAIL")
        sys.exit(1)

    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'compared':>8}  result")
    for index in selected:
        chain = chains[index]
        if chain.problem:
            failures.append(f"chain {index} {chain.problem}")
            print(f"{index:5d} {'-':>6} {'-':>10} {'-':>8}  broken: {chain.problem}")
            continue
        parity = chain.inversions % 2
        wrong = []
        for cycle in range(chain.length, cycles):
            expected = str(stimulus[cycle - chain.length][index] ^ parity)
            if observed[cycle][index] != expected:
                wrong.append(cycle)
        compared = cycles - chain.length
        if wrong:
            first = wrong[0]
            failures.append(f"chain {index}: {len(wrong)} of {compared} bits wrong, first at cycle {first} "
                            f"(read {observed[first][index]}, expected "
                            f"{stimulus[first - chain.length][index] ^ parity})")
        print(f"{index:5d} {chain.length:6d} {chain.inversions:10d} {compared:8d}  "
              f"{'ok' if not wrong else f'{len(wrong)} wrong'}")
    finish(failures, "scan shift")


if __name__ == "__main__":
    main()
