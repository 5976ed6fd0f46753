#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simlib import CheckFailed, bench_includes, newer, require_files, run_logged  # noqa: E402

# the core reset release bound of the top's constraints, in core cycles
BOUND = 2
# release orders with at least one level late, over offsets of 0 to 2 steps
RELEASES = 18
PERIOD_NS = 0.8888


def build(args, work):
    with open(args.design) as handle:
        design = json.load(handle)
    forces = os.path.join(os.path.dirname(os.path.abspath(__file__)), "nio_reset_skew.sv")
    sources = (["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v",
                args.cells] + design["files"]
               + [path for path in design["bench"]["files"] if path != "models/nio_macro_fault_pkg.sv"] + [forces])
    require_files(sources)

    binary = os.path.join(work, "obj", "nio_tb_reset_skew")
    manifest = os.path.join(work, "sources.txt")
    listed = "\n".join(os.path.abspath(path) for path in sources)
    same = os.path.isfile(manifest) and open(manifest).read() == listed
    includes, included = bench_includes(design)
    if same and newer(binary, sources + included):
        return binary
    if os.path.exists(manifest):
        os.remove(manifest)

    # the signoff bench's options, on two threads, with the bench's include folders
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "nio_tb", "-Mdir", os.path.join(work, "obj"), "-o", "nio_tb_reset_skew"] + includes + sources
    log = os.path.join(work, "build.log")
    code = run_logged(command, log, 1800)
    if code != 0 or not os.path.isfile(binary):
        raise CheckFailed(f"Verilator build failed, see {log}")
    os.utime(binary)
    with open(manifest, "w") as handle:
        handle.write(listed)
    return binary


def verdict(text, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", text, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.split("\n")
             if line.strip() and not re.match(r"RESET_SKEW |- (Verilator|S i m|.*: Verilog )", line)]
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    if failures:
        return f"{len(failures)} bench failures, first: {failures[0]}"
    if code != 0:
        return f"the bench exited with {code}"
    if lines[-1:] != ["BENCH PASS"]:
        return f"last line {lines[-1]!r}, not BENCH PASS" if lines else "no verdict from the bench"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--step", type=int, default=1, help="core cycles between release offsets")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--design", default="designs/nio_top.json", help="design json giving the RTL and the bench")
    parser.add_argument("--variant", help="layout variant of the top level, for the log")
    parser.add_argument("--work", default="build/sim/reset_skew")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    label = f"reset-skew nio_top {args.variant}" if args.variant else "reset-skew"
    os.makedirs(args.work, exist_ok=True)
    print(f"design: {args.design}")
    start = time.time()
    try:
        if args.step < 1:
            raise CheckFailed(f"release step {args.step}, not a positive number of core cycles")
        binary = build(args, args.work)
        log = os.path.join(args.work, f"reset_skew_step{args.step}.log")
        code = run_logged([binary, "+test=reset_skew", f"+release_step={args.step}", f"+period_ns={PERIOD_NS}"],
                          log, args.timeout)
        if code is None:
            raise CheckFailed(f"run still going after {args.timeout} s, see {log}")
        with open(log) as handle:
            text = handle.read()

        # the forces must have reached the levels' reset pins
        releases = [tuple(int(value) for value in found)
                    for found in re.findall(r"^RESET_SKEW release slices (\d+) u_io (\d+) top (\d+)$", text, re.M)]
        skewed = [offsets for offsets in releases if max(offsets) > 0]
        spreads = sorted({max(offsets) for offsets in skewed})
        figure = (f"{len(skewed)} skewed core reset releases in mid-traffic, spreads "
                  f"{', '.join(str(spread) for spread in spreads) or 'none'} core cycles, bound {BOUND}")
        if len(skewed) != RELEASES or spreads != [args.step, 2 * args.step]:
            raise CheckFailed(f"{figure}; expected {RELEASES} releases with spreads {args.step} and "
                              f"{2 * args.step}, see {log}")
        trouble = verdict(text, code)
        if trouble:
            raise CheckFailed(f"{figure}; {trouble}, see {log}")
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)
    print(f"PASS {label}: {figure}, no word lost, repeated or accepted in reset ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
