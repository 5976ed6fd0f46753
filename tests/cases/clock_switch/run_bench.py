#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

CHECKED = re.compile(r"^break-before-make checked at (\d+) clock switches, (\d+) handovers")


def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def build(args, design):
    replacements = {os.path.basename(path): path for path in args.replace}
    files = [replacements.pop(os.path.basename(path), path) for path in design["files"]]
    if replacements:
        raise SystemExit(f"FAIL {args.name}: no RTL file to replace by {' '.join(replacements.values())}")
    bench = [path for path in design["bench"]["files"] if path != "models/nio_macro_fault_pkg.sv"]
    sources = (["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v",
                args.cells] + files + bench + args.extra)
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise SystemExit(f"FAIL {args.name}: missing {' '.join(missing)}")

    # the sign-off bench's build, on four threads
    os.makedirs(args.work, exist_ok=True)
    binary = os.path.join(args.work, "obj", "nio_tb")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "nio_tb",
               "-Mdir", os.path.join(args.work, "obj"), "-o", "nio_tb"] + \
              [f"-I{path}" for path in design["bench"]["inc"]] + sources
    log = os.path.join(args.work, "build.log")
    if run_logged(command, log, 1800) != 0 or not os.path.isfile(binary):
        raise SystemExit(f"FAIL {args.name}: the bench did not build, see {log}")
    return binary


def run(args, binary, plusargs):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(args.work, f"{name}.log")
    code = run_logged([binary] + plusargs.split() + ["+period_ns=0.8888"], log, args.timeout)
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    checked = [CHECKED.match(line) for line in lines]
    checked = [match for match in checked if match]
    return {
        "name": name,
        "log": log,
        "code": code,
        "passed": code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines),
        "failures": [line for line in lines if line.startswith("BENCH FAIL")],
        "switches": int(checked[-1].group(1)) if checked else 0,
        "handovers": int(checked[-1].group(2)) if checked else 0,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="switch check")
    parser.add_argument("--design", default="designs/nio_top.json")
    parser.add_argument("--extra", nargs="*", default=["tb/nio_tb_switch_check.sv"], help="bench files to add")
    parser.add_argument("--replace", nargs="*", default=[], help="RTL files that replace those of the same name")
    parser.add_argument("--tests", nargs="*", help="plusargs of each run; default: the design's runs")
    parser.add_argument("--switches", type=int, default=2, help="clock switches the check must reach")
    parser.add_argument("--expect-fail", help="text of the BENCH FAIL line that every run must print")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--work", default="build/sim/switch_check")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    tests = args.tests or design["bench"]["plusargs"]
    binary = build(args, design)
    results = [run(args, binary, plusargs) for plusargs in tests]

    # A case counts only where the run fails on the expected check; a crash,
    # a time-out or another check's failure is not its result.
    if args.expect_fail:
        missed = 0
        for result in results:
            hits = [line for line in result["failures"] if args.expect_fail in line]
            if result["code"] is None:
                print(f"MISSED: run {result['name']} timed out, see {result['log']}")
            elif result["passed"] or not hits:
                print(f"MISSED: run {result['name']} did not fail on '{args.expect_fail}', see {result['log']}")
            else:
                print(f"ok: failed as it must, run {result['name']}: {hits[0]}")
                continue
            missed += 1
        return 1 if missed else 0

    failed = 0
    for result in results:
        state = "pass" if result["passed"] and result["switches"] == args.switches else "fail"
        failed += state == "fail"
        note = "" if result["passed"] else f", {result['failures'][0] if result['failures'] else 'no verdict'}"
        print(f"  {state} {result['name']}: {result['switches']} switches checked, "
              f"{result['handovers']} handovers{note}")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"{verdict} {args.name}: {len(results) - failed} of {len(results)} runs pass with the check at "
          f"{args.switches} clock switches")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
