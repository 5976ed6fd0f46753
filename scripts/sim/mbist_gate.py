#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simlib import CheckFailed, bench_includes, newer, physical_stubs, require_files, run_logged  # noqa: E402

# the bench's mbist_fault run forces these bits, one macro at a time
FAULT_RESULTS = {"00200": "u_slice2.u_bank1 bit 5", "40000": "u_io.u_rd_bank0 bit 44"}


def build(args, work):
    with open(args.design) as handle:
        design = json.load(handle)
    bench_files = design["bench"]["files"]
    package = [path for path in design["files"] if os.path.basename(path) == "nio_pkg.sv"]
    netlists = [args.top, args.slice, args.io]
    require_files(netlists + args.models + [args.cells] + bench_files + package)
    stubs = physical_stubs(netlists, [args.cells] + args.models, os.path.join(work, "physical_cells.v"))
    monitor = os.path.join(os.path.dirname(os.path.abspath(__file__)), "nio_mbist_monitor.sv")
    sources = (package + ["models/nio_macro_fault_pkg.sv"] + args.models
               + [args.cells, stubs] + netlists
               + [path for path in bench_files if path != "models/nio_macro_fault_pkg.sv"] + [monitor])

    binary = os.path.join(work, "obj", "nio_tb_gate")
    manifest = os.path.join(work, "sources.txt")
    listed = "\n".join(os.path.abspath(path) for path in sources)
    same = os.path.isfile(manifest) and open(manifest).read() == listed
    includes, included = bench_includes(design)
    if same and newer(binary, sources + included):
        return binary, 0.0
    if os.path.exists(manifest):
        os.remove(manifest)

    start = time.time()
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "nio_tb",
               "-Mdir", os.path.join(work, "obj"), "-o", "nio_tb_gate"] + includes + sources
    log = os.path.join(work, "build.log")
    code = run_logged(command, log, args.build_timeout)
    if code is None:
        raise CheckFailed(f"Verilator build still running after {args.build_timeout} s, see {log}")
    if code != 0 or not os.path.isfile(binary):
        raise CheckFailed(f"Verilator build failed, see {log}")
    os.utime(binary)
    with open(manifest, "w") as handle:
        handle.write(listed)
    return binary, time.time() - start


def run(binary, test, work, timeout):
    log = os.path.join(work, f"{test}.log")
    code = run_logged([binary, f"+test={test}", "+period_ns=0.8888"], log, timeout)
    if code is None:
        raise CheckFailed(f"run {test} still running after {timeout} s, see {log}")
    with open(log) as handle:
        lines = handle.read().splitlines()
    bench_pass = code == 0 and any(line == "BENCH PASS" for line in lines) \
        and not any(line.startswith("BENCH FAIL") for line in lines)
    results = [match.group(1) for line in lines for match in [re.match(r"MBIST_FAIL (\w+) at", line)] if match]
    done = any(int(match.group(1), 16) & 1 for line in lines
               for match in [re.match(r"MBIST_STATUS (\w+) at", line)] if match)
    errors = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error") or "ERROR" in line]
    return bench_pass, results, done, errors, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--io", required=True)
    parser.add_argument("--models", nargs="+", default=["models/fakeram_256x64.v", "models/fakeregfile_64x64.v"])
    parser.add_argument("--design", default="designs/nio_top.json", help="design json giving the bench")
    parser.add_argument("--variant", help="layout variant of the top level, for the log")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--work", default="build/sim/mbist_gate")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    label = f"mbist-gate nio_top {args.variant}" if args.variant else "mbist-gate"
    os.makedirs(args.work, exist_ok=True)
    print(f"netlists: {args.top}, {args.slice} (u_slice0 to u_slice3), {args.io} (u_io)")
    print(f"bench: {args.design}")
    print(f"macro models: {', '.join(args.models)}")
    try:
        binary, build_seconds = build(args, args.work)
        print(f"Verilator build {build_seconds:.0f} s" if build_seconds else "Verilator build up to date")

        start = time.time()
        bench_pass, results, done, errors, log = run(binary, "mbist", args.work, args.run_timeout)
        seconds = time.time() - start
        print(f"run mbist ({seconds:.0f} s): MBIST_FAIL reads {' '.join(results) or 'none'}, "
              f"bench {'pass' if bench_pass else 'fail'}")
        for line in errors[:6]:
            print(f"  {line}")
        if not done or not results:
            raise CheckFailed(f"MBIST never reported done, see {log}")
        failing = int(results[-1], 16)
        if failing or not bench_pass:
            bits = [str(bit) for bit in range(20) if failing >> bit & 1]
            raise CheckFailed(f"{20 - len(bits)} of 20 macros pass, fail bits {' '.join(bits) or 'none'}"
                              f"{'' if bench_pass else ', bench run failed'}, see {log}")

        start = time.time()
        fault_pass, fault_results, fault_done, fault_errors, fault_log = run(binary, "mbist_fault", args.work,
                                                                             args.run_timeout)
        seconds = time.time() - start
        print(f"run mbist_fault ({seconds:.0f} s): MBIST_FAIL reads {' '.join(fault_results) or 'none'}, "
              f"bench {'pass' if fault_pass else 'fail'}")
        for line in fault_errors[:6]:
            print(f"  {line}")
        missed = [f"{FAULT_RESULTS[value]} (MBIST_FAIL {value})" for value in FAULT_RESULTS
                  if value not in fault_results]
        if missed or not fault_pass:
            raise CheckFailed(f"the forced faults did not fail MBIST as expected: "
                              f"{', '.join(missed) or 'bench run failed'}, see {fault_log}")
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)

    print(f"PASS {label}: 20 of 20 macros pass March C- on the flat netlist; each forced bit "
          f"({', '.join(f'{name} -> MBIST_FAIL {value}' for value, name in FAULT_RESULTS.items())}) "
          "fails only its macro")


if __name__ == "__main__":
    main()
