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
    parser.add_argument("--jobs", type=int, default=os.cpu_count() or 8)
    parser.add_argument("--skip-mutants", action="store_true")
    args = parser.parse_args()

    build = os.path.join(ROOT, "build")
    log_dir = os.path.join(build, "ci")
    os.makedirs(log_dir, exist_ok=True)
    partial = {"PARTIAL"}

    # independent chains run side by side, each with a fixed share of the
    # threads: the two mutant draws, the longest steps, take most of them;
    # the sources of both levels (lock, design, bench with the extra benches,
    # coverage), the own checks on the RTL, and the flow through placement
    # with the early checks take the rest. The flow's thread count is pinned,
    # so that its placement does not depend on the machine; the top's early
    # views come from the slice's placement, so the top follows the slice
    # shares of 15 threads, from the steps' times beside a whole sign-off:
    # the top's mutants 1,492 s and the slice's 488 s with six threads each
    shares = {"top-mutants": 7, "slice-mutants": 3, "sources": 2, "checks": 1, "flow": 2}
    scale = args.jobs / sum(shares.values())
    threads = {name: max(1, round(share * scale)) for name, share in shares.items()}
    flow_threads = 4
    chains = [
        [("top-sources", signoff("signoff/bin_writer.toml", "build/signoff/ci_top_sources", threads["sources"],
                                 only="lock,design,bench,coverage"), partial),
         ("slice-sources", signoff("signoff/bin_slice.toml", "build/signoff/ci_slice_sources", threads["sources"],
                                   only="lock,design,bench,coverage"), partial)],
        [("queue-index", ["make", f"THREADS={threads['checks']}", f"CHECK_THREADS={threads['checks']}",
                          "check-queue-index"], None),
         ("slice-rate", ["make", f"RATE_THREADS={threads['checks']}", "check-slice-rate"], None)],
        [("slice-flow", ["make", f"THREADS={flow_threads}", "ci-flow"], None),
         ("slice-early", signoff("signoff/bin_slice.toml", "build/signoff/ci_slice_early", threads["flow"],
                                 early="build/bin_slice/3_place.def"), partial),
         ("top-synth", ["make", f"THREADS={flow_threads}", "SLICE_VIEWS=$(TOP)/views", "top-synth"], None),
         ("top-early", signoff("signoff/bin_writer.toml", "build/signoff/ci_top_early", threads["flow"],
                               early="build/bin_writer/1_synth.v"), partial)],
    ]
    if not args.skip_mutants:
        chains.append([("top-mutants", signoff("signoff/bin_writer.toml", "build/signoff/ci_top_mutants",
                                               threads["top-mutants"], only="mutants"), partial)])
        chains.append([("slice-mutants", signoff("signoff/bin_slice.toml", "build/signoff/ci_slice_mutants",
                                                 threads["slice-mutants"], only="mutants"), partial)])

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
