#!/usr/bin/env python3
"""Bench runs of bin_writer with the primitive queue's index check bound in.

The sign-off's bench may not reach inside the design, so the bound check
tb/prim_queue_checks.sv runs here, with every run of designs/bin_writer.json.
"""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "tb/prim_queue_checks.sv"
FAILED = ("assertion failed", "Assertion failed", "BENCH FAIL")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--simulator-options", default="")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the source FILE")
    parser.add_argument("--only", help="the one run whose plusargs start with this")
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads((ROOT / "designs/bin_writer.json").read_text())
    period = design["clocks"][0]["period_ns"]
    replaced = dict(item.split("=", 1) for item in args.replace)
    sources = [args.cells, *args.models]
    sources += [replaced.get(name, ROOT / name) for name in design["files"]]
    sources += [ROOT / name for name in design["bench"]["files"]] + [CHECK]

    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "sources.f"
    file_list.write_text("".join(f"{pathlib.Path(source).resolve()}\n" for source in sources))

    # the bench reads its cases relative to the project's root
    runs = design["bench"]["plusargs"]
    if args.only:
        runs = [run for run in runs if run.startswith(args.only)]
    failures = []
    for number, run in enumerate(runs, 1):
        command = shlex.split(args.simulator) + shlex.split(args.simulator_options)
        command += ["-I", str(ROOT), "-f", str(file_list), "--top", design["bench"]["top"],
                    *shlex.split(run), f"+period_ns={period}"]
        log = work / f"run{number}.log"
        started = time.monotonic()
        with open(log, "w") as output:
            try:
                done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
                code = done.returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        text = log.read_text(errors="replace")
        lines = text.strip().splitlines()
        index_failures = text.count("u_checks.read_in_range")
        passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not any(word in text for word in FAILED)
        print(f"{'pass' if passed else 'FAIL'}  {run:40.40s} {time.monotonic() - started:5.0f} s  "
              f"exit {code}, {index_failures} index check failures")
        if not passed:
            failures.append(f"{run}: see {log}")

    if not runs:
        failures.append("no run selected")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"queue index check: {'FAIL' if failures else 'PASS'} ({len(runs) - len(failures)} of {len(runs)} runs)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
