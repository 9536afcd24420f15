#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# a verdict line of the sign-off command; PARTIAL is the best that --only
# and --early can give
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", re.M)


def signoff(config, out, jobs, only=None, early=None):
    command = ["signoff", "run", config, "-j", str(jobs), "--out", out]
    if only:
        command += ["--only", only]
    if early:
        command += ["--early", early]
    return command


def run(name, command, log_dir, accept_verdicts=None):
    log = os.path.join(log_dir, name + ".log")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    text = open(log).read()
    passed = result.returncode == 0
    reason = f"exit {result.returncode}"

    # a sign-off step passes only on a verdict line that it may give
    if accept_verdicts is not None:
        verdicts = VERDICT.findall(text)
        if not verdicts:
            passed = False
            reason = "no verdict line"
        elif verdicts[-1] not in accept_verdicts:
            passed = False
            reason = "verdict " + verdicts[-1]
        else:
            reason = "verdict " + verdicts[-1]
    state = "pass" if passed else "FAIL"
    print(f"{state}  {name:28s} {seconds:7.1f} s  {reason}", flush=True)
    if not passed:
        for line in text.splitlines()[-25:]:
            print("      " + line)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--skip-mutants", action="store_true")
    args = parser.parse_args()

    build = os.path.join(ROOT, "build")
    log_dir = os.path.join(build, "ci")
    os.makedirs(log_dir, exist_ok=True)
    partial = {"PARTIAL"}

    # independent chains run side by side; the mutants, the longest step,
    # take three quarters of the threads, the flow half and the short chains
    # a quarter, since the short chains end within the mutants' first third;
    # the top's early views come from the slice's placement, so the top
    # follows the slice
    longest = max(1, args.jobs * 3 // 4)
    heavy = max(1, args.jobs // 2)
    light = max(1, args.jobs // 4)
    chains = [
        [("top-sources", signoff("signoff/bin_writer.toml", "build/signoff/ci_top_sources", light,
                                 only="lock,design,bench"), partial),
         ("slice-sources", signoff("signoff/bin_slice.toml", "build/signoff/ci_slice_sources", light,
                                   only="lock,design"), partial)],
        [("queue-index", ["make", f"THREADS={light}", f"CHECK_THREADS={light}", "check-queue-index"], None),
         ("slice-rate", ["make", f"RATE_THREADS={light}", "check-slice-rate"], None)],
        [("slice-flow", ["make", f"THREADS={heavy}", "ci-flow"], None),
         ("slice-early", signoff("signoff/bin_slice.toml", "build/signoff/ci_slice_early", heavy,
                                 early="build/bin_slice/3_place.def"), partial),
         ("top-synth", ["make", f"THREADS={heavy}", "SLICE_VIEWS=$(TOP)/views", "top-synth"], None),
         ("top-early", signoff("signoff/bin_writer.toml", "build/signoff/ci_top_early", heavy,
                               early="build/bin_writer/1_synth.v"), partial)],
    ]
    if not args.skip_mutants:
        chains.append([("mutants", signoff("signoff/bin_writer.toml", "build/signoff/ci_mutants", longest,
                                           only="mutants"), partial)])

    # the cell models and macro views are shared by several chains: build
    # them once first
    shared = ["build/checks/cells/asap7_cells.v", "build/lib/fakeregfile_32x46.lib", "build/lib/fakeregfile_128x64.lib"]
    if not run("shared-inputs", ["make"] + shared, log_dir):
        print("0 passed, 1 failed")
        return 1

    def run_chain(chain):
        results = []
        for name, command, verdicts in chain:
            results.append(run(name, command, log_dir, verdicts))
        return results

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(chains)) as pool:
        outcomes = [result for results in pool.map(run_chain, chains) for result in results]
    passed = outcomes.count(True) + 1
    failed = outcomes.count(False)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
