#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

here = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(here.parent / "scan"))
from simulation import CheckError, finish, require_files, simulate, write_defines  # noqa: E402

SUMMARY = re.compile(r"xreset: (\d+) checks in (\d+) cycles, (\d+) unknown")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=["bin_slice", "bin_writer"])
    parser.add_argument("--design", nargs="+", required=True,
                        help="the RTL, or the netlists (the slice's first at the top)")
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--simulator-options", default="")
    parser.add_argument("--force-x", help="a signal of the testbench forced unknown in mid-run")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        sources = [args.cells, *args.models, *args.design]
        require_files(sources)
        defines = work / "xreset_defines.svh"
        settings = {}
        if args.top == "bin_writer":
            settings["XRESET_TOP_LEVEL"] = True
        write_defines(defines, settings)
        if args.force_x:
            with open(defines, "a") as output:
                output.write(f"`define XRESET_FORCE_X {args.force_x}\n")
        log = simulate(args.simulator, args.simulator_options, [defines, *sources, here / "xreset_tb.sv"],
                       "xreset_tb", [], work, "xreset", args.timeout)
    except CheckError as error:
        print(f"FAIL {error}")
        print(f"reset of {args.top}: FAIL")
        sys.exit(1)

    for line in log.splitlines():
        if line.startswith("xreset: unknown"):
            failures.append(line.removeprefix("xreset: "))
    summary = SUMMARY.search(log)
    if not summary:
        failures.append("the testbench printed no summary")
    else:
        checks, cycles, unknown = (int(value) for value in summary.groups())
        print(f"{args.top}: {checks} checks of control outputs in {cycles} core cycles, {unknown} unknown")
        if checks == 0:
            failures.append("no output was checked")
        if unknown and not failures:
            failures.append(f"{unknown} unknown values")
    finish(failures, f"reset of {args.top}")


if __name__ == "__main__":
    main()
