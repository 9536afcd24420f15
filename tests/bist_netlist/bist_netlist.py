#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

here = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent / "scan"))
from simulation import CheckError, finish, require_files, simulate, write_defines  # noqa: E402

RESULT = re.compile(r"bist: done in (\d+) cycles,(?: STATUS ([0-9a-fA-FxXzZ]+),)? fail bits ([0-9a-fA-FxXzZ]+)")
MACRO = re.compile(r"^(?:u_slice(\d)\.)?u_lane([0-3])\.u_(state|group)_ram\.u_macro$")

# bit 8s+m of the result: m is the lane for a bin-state macro, 4 plus the lane for a group buffer
DEFAULT_STUCK = {
    "bin_writer": ["u_slice2.u_lane1.u_state_ram.u_macro", "u_slice5.u_lane2.u_group_ram.u_macro"],
    "bin_slice": ["u_lane1.u_state_ram.u_macro", "u_lane2.u_group_ram.u_macro"],
}


def fail_bit(top, path):
    match = MACRO.match(path)
    if not match or (top == "bin_writer") != (match.group(1) is not None):
        raise CheckError(f"{path} names no macro of {top}")
    slice_index = int(match.group(1) or 0)
    lane = int(match.group(2))
    return 8 * slice_index + lane + (4 if match.group(3) == "group" else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=["bin_slice", "bin_writer"])
    parser.add_argument("--design", nargs="+", required=True,
                        help="the netlists (the slice's first at the top), or the RTL")
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--simulator-options", default="")
    parser.add_argument("--stuck", nargs="*", help="macro instances under the design's top, one run each")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    width = 64 if args.top == "bin_writer" else 8
    failures = []
    rows = []
    try:
        sources = [args.cells, *args.models, *args.design]
        require_files(sources)
        defines = work / "bist_defines.svh"
        write_defines(defines, {"BIST_TOP_LEVEL": True} if args.top == "bin_writer" else {})
        stuck = DEFAULT_STUCK[args.top] if args.stuck is None else args.stuck
        runs = [("clean", None, 0)] + [(f"stuck{index}", path, 1 << fail_bit(args.top, path))
                                       for index, path in enumerate(stuck)]
        for name, path, expected in runs:
            plusargs = [f"+bist_stuck=bist_tb.dut.{path}"] if path else []
            log = simulate(args.simulator, args.simulator_options, [defines, *sources, here / "bist_tb.sv"],
                           "bist_tb", plusargs, work, f"bist_{name}", args.timeout)
            result = RESULT.search(log)
            if not result:
                lines = [line for line in log.splitlines() if line.startswith("bist:")]
                failures.append(f"{name}: no BIST result ({'; '.join(lines) or 'nothing printed'})")
                rows.append((name, path or "-", expected, None, None))
                continue
            cycles, status, bits = result.groups()
            read = None if re.search(r"[xXzZ]", bits) else int(bits, 16)
            # STATUS bits 4 to 6: BIST_BUSY, BIST_DONE, BIST_REFUSED
            if status is not None:
                value = None if re.search(r"[xXzZ]", status) else int(status, 16)
                if value is None or (value >> 4) & 0x7 != 0x2:
                    failures.append(f"{name}: STATUS {status} after the test")
            if read != expected:
                failures.append(f"{name}: fail bits {bits}, expected {expected:0{width // 4}x}")
            rows.append((name, path or "-", expected, bits, int(cycles)))
    except CheckError as error:
        failures.append(str(error))

    digits = width // 4
    column = max(digits, 8)
    print(f"{'run':8} {'stuck macro':38} {'expected':>{column}} {'read':>{column}} {'cycles':>7}")
    for name, path, expected, bits, cycles in rows:
        wanted = f"{expected:0{digits}x}"
        print(f"{name:8} {path:38} {wanted:>{column}} {bits or '-':>{column}} {cycles or '-':>7}")
    finish(failures, f"memory test of {args.top}")


if __name__ == "__main__":
    main()
