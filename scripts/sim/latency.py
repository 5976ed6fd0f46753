#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simlib import CheckFailed, bench_includes, newer, require_files, run_logged  # noqa: E402

BOUND = 7
MIN_WORDS = 1000


def build(args, work):
    with open(args.design) as handle:
        design = json.load(handle)
    replacements = {os.path.basename(path): path for path in args.replace}
    files = [replacements.pop(os.path.basename(path), path) for path in design["files"]]
    if replacements:
        raise CheckFailed(f"no RTL file to replace by {', '.join(replacements.values())}")
    probe = os.path.join(os.path.dirname(os.path.abspath(__file__)), "nio_latency_probe.sv")
    sources = (["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v",
                args.cells] + files
               + [path for path in design["bench"]["files"] if path != "models/nio_macro_fault_pkg.sv"] + [probe])
    require_files(sources)

    binary = os.path.join(work, "obj", "nio_tb_latency")
    manifest = os.path.join(work, "sources.txt")
    listed = "\n".join(os.path.abspath(path) for path in sources)
    same = os.path.isfile(manifest) and open(manifest).read() == listed
    includes, included = bench_includes(design)
    if same and newer(binary, sources + included):
        return binary
    if os.path.exists(manifest):
        os.remove(manifest)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "nio_tb",
               "-Mdir", os.path.join(work, "obj"), "-o", "nio_tb_latency"] + includes + sources
    log = os.path.join(work, "build.log")
    code = run_logged(command, log, 1800)
    if code != 0 or not os.path.isfile(binary):
        raise CheckFailed(f"Verilator build failed, see {log}")
    os.utime(binary)
    with open(manifest, "w") as handle:
        handle.write(listed)
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tests", nargs="+", default=["workload", "random"])
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that replace those of the same name")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--design", default="designs/nio_top.json", help="design json giving the RTL and the bench")
    parser.add_argument("--variant", help="layout variant of the top level, for the log")
    parser.add_argument("--work", default="build/sim/latency")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    label = f"bank-latency nio_top {args.variant}" if args.variant else "bank-latency"
    os.makedirs(args.work, exist_ok=True)
    print(f"design: {args.design}")
    start = time.time()
    histogram = {}
    try:
        if args.replace:
            print(f"RTL replaced by {' '.join(args.replace)}")
        binary = build(args, args.work)
        bench_failures = []
        for test in args.tests:
            log = os.path.join(args.work, f"{test}.log")
            code = run_logged([binary, f"+test={test}", "+period_ns=0.8888"], log, args.timeout)
            if code is None:
                raise CheckFailed(f"run {test} still running after {args.timeout} s")
            with open(log) as handle:
                text = handle.read()
            summary = re.search(r"^LATENCY_SUMMARY reads (\d+) writes (\d+) unmatched (\d+) worst (-?\d+)$",
                                text, re.M)
            if not summary:
                raise CheckFailed(f"no latency summary from run {test}, see {log}")
            reads, writes, unmatched, worst = (int(value) for value in summary.groups())
            counts = {int(cycles): int(count)
                      for cycles, count in re.findall(r"^LATENCY_HISTOGRAM (\d+) (\d+)$", text, re.M)}
            for cycles, count in counts.items():
                histogram[cycles] = histogram.get(cycles, 0) + count
            passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
            print(f"run {test}: {reads} bank reads, {writes} read FIFO writes, {unmatched} unmatched, "
                  f"bank read to macro write {', '.join(f'{c} cycles x{n}' for c, n in sorted(counts.items()))}; "
                  f"bench {'pass' if passed else 'fail'}")
            if unmatched:
                raise CheckFailed(f"{unmatched} read FIFO writes in run {test} match no bank read, see {log}")
            if not passed:
                bench_failures.append(test)

        words = sum(histogram.values())
        if words < MIN_WORDS:
            raise CheckFailed(f"only {words} words measured, fewer than {MIN_WORDS}")
        worst_port = max(histogram) - 1
        figure = (f"bank read to read FIFO write port at most {worst_port} core cycles (macro write "
                  f"{max(histogram)}) over {words} words, bound {BOUND} ({time.time() - start:.0f} s)")
        if worst_port > BOUND:
            raise CheckFailed(figure)
        if bench_failures:
            raise CheckFailed(f"{figure}, but bench run {' '.join(bench_failures)} failed")
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)
    print(f"PASS {label}: {figure}")


if __name__ == "__main__":
    main()
