#!/usr/bin/env python3
"""Primitive rate of bin_writer for box patterns that the bench's own cases leave out.

Each pattern is written by the model as a case in the shape of the bench's peak case (three
phases in one frame, the figure being that of the first) into a folder of its own, and the bench's
peak test runs on it from there, with the lists checked as in every run. The rate of the first
phase counts the words from its 64th to its 16th last over the cycles between their acceptances.
A run that fails for anything but the rate goal fails the script; the figures are printed, not
judged.

  alternating        13-wide boxes of row 0, alternating between x 0 and x 16, 2,100 words
  rowsR_xK           13-wide boxes, box n on row 2 (n mod R) from x K, for R of 2, 3, 4, 6 and 8
                     and K of 0 to 3, 2,100 words
"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import make_cases  # noqa: E402
import depth_sweep  # noqa: E402

WIDTH = 13
TAIL = 200


def alternating(number):
    x = 16 * (number % 2)
    return (x, 0, x + WIDTH - 1, 0)


def rotation(rows, x):
    def box(number):
        y = 2 * (number % rows)
        return (x, y, x + WIDTH - 1, y)
    return box


PATTERNS = {"alternating": (alternating, 2100)}
for rows in (2, 3, 4, 6, 8):
    for offset in range(4):
        PATTERNS[f"rows{rows}_x{offset}"] = (rotation(rows, offset), 2100)


def write_pattern(name, folder):
    """The pattern as the peak case: itself, then two short phases that go on with it."""
    box, count = PATTERNS[name]
    case = make_cases.Case("peak", 0)
    frame = case.frame(heap_base=0x0080_0000)
    number = 0
    for phase_end in (count, count + TAIL, count + 2 * TAIL):
        while number < phase_end:
            case.add(frame, box(number), 1)
            number += 1
        if phase_end < count + 2 * TAIL:
            case.mark(frame, 0 if phase_end == count else 1)
    make_cases.CASES = folder / "tests" / "cases"
    make_cases.write_case(case)


def run(name, program, folder):
    log = folder / "peak.log"
    with open(log, "w") as output:
        subprocess.run([str(program), "+test=peak", "+period_ns=1.176"], cwd=folder, stdout=output,
                       stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    figure = re.search(r"^FIGURE peak_pattern1_prims_per_kcycle (\d+)", text, re.M)
    errors = [line for line in text.splitlines() if line.startswith("ERROR")
              and "primitives per 1000 cycles at the peak" not in line]
    if not figure or errors or "BENCH" not in text:
        print(f"{name}: the run failed; see {log}")
        return None
    return int(figure[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build/top_rates", help="folder for the cases and the build")
    parser.add_argument("--threads", type=int, default=4, help="threads of the build")
    parser.add_argument("--patterns", nargs="*", default=list(PATTERNS))
    arguments = parser.parse_args()

    # the bench with the RTL as it stands: depth_sweep builds it with the slice's queue depth given,
    # and the depth is read from the RTL
    slice_text = (ROOT / "rtl/slice/bin_slice.sv").read_text()
    depths = depth_sweep.PARAMETER.findall(slice_text)
    if len(depths) != 1:
        sys.exit("rtl/slice/bin_slice.sv does not declare PRIM_QUEUE_DEPTH exactly once")
    program = depth_sweep.build(int(depths[0][1]), arguments.build / "bench", arguments.threads,
                                "designs/bin_writer.json")

    failed = []
    for name in arguments.patterns:
        folder = arguments.build / name
        started = time.time()
        write_pattern(name, folder)
        figure = run(name, program, folder)
        if figure is None:
            failed.append(name)
            continue
        print(f"{name:12s} prims_per_kcycle {figure} ({time.time() - started:.0f} s)", flush=True)
    if failed:
        print(f"FAIL: {failed}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
