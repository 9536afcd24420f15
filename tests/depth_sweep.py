#!/usr/bin/env python3
"""Peak primitive rate of bin_writer at PRIM_QUEUE_DEPTH 4, 8 and 12.

The testbench cannot override a parameter, so each depth is built from a copy of
the slice with another default. Fails when a depth misses the goal or a run fails.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GOAL = 990
DEPTHS = (4, 8, 12)
PARAMETER = re.compile(r"(\bparameter\s+(?:int\s+)?PRIM_QUEUE_DEPTH\s*=\s*)(\d+)")
KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_[RLS]\w*)\b")


def sources(design_file):
    design = json.loads((ROOT / design_file).read_text())
    config = tomllib.loads((ROOT / "signoff/bin_writer.toml").read_text())
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    return design, [ROOT / name for name in design["files"]], [ROOT / name for name in models]


def kit_models(files):
    """Verilog models of the kit cells that the RTL instantiates."""
    cells = set()
    for path in files:
        cells |= set(KIT_CELL.findall(path.read_text()))
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    found = set()
    for path in sorted(folder.glob("*.v")):
        text = path.read_text(errors="replace")
        names = {cell for cell in cells if re.search(rf"\bmodule\s+{cell}\b", text)}
        if names:
            found.add(path)
            cells -= names
    if cells:
        sys.exit(f"no simulation model for the cells {sorted(cells)} under {folder}")
    return sorted(found)


def build(depth, folder, threads, design_file):
    design, files, models = sources(design_file)
    slice_files = [path for path in files if path.name == "bin_slice.sv"]
    if len(slice_files) != 1:
        sys.exit(f"{design_file} names bin_slice.sv {len(slice_files)} times")
    slice_file = slice_files[0]
    text = slice_file.read_text()
    if len(PARAMETER.findall(text)) != 1:
        sys.exit(f"{slice_file.relative_to(ROOT)} does not declare PRIM_QUEUE_DEPTH with a default exactly once")

    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "bin_slice.sv"
    copy.write_text(PARAMETER.sub(lambda match: f"{match[1]}{depth}", text))
    files = [copy if path == slice_file else path for path in files]
    bench = [ROOT / name for name in design["bench"]["files"]]

    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
               "--x-assign", "unique", "--output-split-cfuncs", "1000", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--top-module", design["bench"]["top"],
               "--Mdir", str(folder / "obj"), "-o", "bench", f"-I{ROOT}",
               *map(str, files + models + kit_models(files) + bench)]
    log = folder / "build.log"
    with open(log, "w") as output:
        done = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"depth {depth}: the bench does not build; see {log}")
    return folder / "obj" / "bench"


def run(depth, program, folder):
    log = folder / "peak.log"
    with open(log, "w") as output:
        subprocess.run([str(program), "+test=peak", "+period_ns=1.176"], cwd=ROOT, stdout=output,
                       stderr=subprocess.STDOUT, timeout=600)
    text = log.read_text()
    figure = re.search(r"^FIGURE peak_prims_per_kcycle (\d+)", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text

    # the testbench itself fails a rate below the goal, and that alone leaves the figure standing
    if not figure or not (passed or int(figure[1]) < GOAL):
        print(f"depth {depth:2}: the peak run failed; see {log}")
        return None
    return int(figure[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=Path, default=ROOT / "build/depth_sweep", help="folder for the copies and builds")
    parser.add_argument("--threads", type=int, default=3, help="threads of each build")
    parser.add_argument("--depths", type=int, nargs="*", default=list(DEPTHS))
    parser.add_argument("--design", default="designs/bin_writer.json",
                        help="design whose RTL is swept")
    arguments = parser.parse_args()

    figures = {}
    for depth in arguments.depths:
        folder = arguments.build / f"depth{depth}"
        started = time.time()
        program = build(depth, folder, arguments.threads, arguments.design)
        figures[depth] = run(depth, program, folder)
        shown = "failed" if figures[depth] is None else figures[depth]
        print(f"depth {depth:2}: peak_prims_per_kcycle {shown} ({time.time() - started:.0f} s)", flush=True)

    missed = [depth for depth, figure in figures.items() if figure is None or figure < GOAL]
    if missed:
        print(f"FAIL: depths {missed} below {GOAL} primitives per 1000 cycles")
        return 1
    print(f"PASS: every depth at {GOAL} or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
