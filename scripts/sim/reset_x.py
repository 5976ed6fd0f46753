#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simlib import CheckFailed, physical_stubs, require_files, run_logged  # noqa: E402

# Payload buses, each qualified by another output or read only when a flag is
# set. They are not checked because a reset leaves them undefined by design.
DATA_OUTPUTS = {
    "pb_wr_data": "write data, qualified by pb_wr_en",
    "pb0_wr_data": "write data, qualified by pb0_wr_en",
    "pb1_wr_data": "write data, qualified by pb1_wr_en",
    "pb2_wr_data": "write data, qualified by pb2_wr_en",
    "pb3_wr_data": "write data, qualified by pb3_wr_en",
    "sp_rd_data": "read word, qualified by sp_rd_valid",
    "sp_wr_data": "popped word, qualified by sp_wr_valid",
    "phy_rd_data": "outgoing word, qualified by phy_rd_valid",
    "phy_rd_dbi": "DBI of the outgoing word, qualified by phy_rd_valid",
    "cfg_wcap_word": "capture word, read only once cfg_wcap_done is set",
    "ahb_hrdata": "read data, defined only in the data phase of a read",
    "scan_out": "chain outputs, which carry data only in shift once the chains are stitched",
}

# legal idle values other than zero
IDLE_VALUES = {"ahb_hready": 1}

MACRO_MODELS = ["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v"]
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"


def read_ports(design):
    libs = [f"{PLATFORM}/fakeram_256x64.lib", f"{PLATFORM}/fakeregfile_64x64.lib",
            f"{PLATFORM}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
            f"{PLATFORM}/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
            f"{PLATFORM}/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"]
    script = (f"read_liberty -lib {' '.join(libs)}; read_slang {' '.join(design['files'])} "
              f"--top {design['top']}; tee -o /dev/stdout portlist {design['top']}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    ports = []
    for line in result.stdout.splitlines():
        match = re.match(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line)
        if match:
            ports.append((match.group(4), match.group(1), int(match.group(2)) - int(match.group(3)) + 1))
    if result.returncode != 0 or not ports:
        raise CheckFailed("port list not read from the RTL: " + result.stderr[-500:])
    return ports


def write_bench(path, design, ports, clocks, resets, checked, hold_ns, run_ns):
    top = design["top"]
    lines = ["`timescale 1ns/1ps", "", "module nio_reset_tb;", ""]
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in resets:
            lines.append(f"  reg {name} = 1'b0;")
        else:
            lines.append(f"  reg {vector}{name} = {width}'d{IDLE_VALUES.get(name, 0)};")
    lines.append("")

    # clocks start apart so that no two edges meet
    for index, (name, period) in enumerate(clocks.items()):
        lines += [f"  initial begin",
                  f"    #{0.113 + 0.271 * index:.3f};",
                  f"    forever #{period / 2:.4f} {name} = ~{name};",
                  f"  end", ""]

    lines += [f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines += ["  );", ""]

    lines += ["  reg checking = 1'b0;", "", "  initial begin", f"    #{hold_ns:.3f};", "    checking = 1'b1;"]
    for index, name in enumerate(resets):
        lines.append(f"    #{0.37 + 0.84 * index:.3f} {name} = 1'b1;")
    lines += [f"    #{run_ns:.3f};", "    $display(\"RESET_X_END %0.3f\", $realtime);", "    $finish;", "  end", ""]

    sample = next(iter(clocks))
    for name, width in checked:
        flag = f"seen_{name}"
        lines += [f"  reg {flag} = 1'b0;",
                  f"  always @(negedge {sample}) begin",
                  f"    if (checking && !{flag} && ((^{name}) === 1'bx)) begin",
                  f"      {flag} = 1'b1;",
                  f"      $display(\"RESET_X_PORT {name} %0.3f %b\", $realtime, {name});",
                  f"    end",
                  f"  end", ""]
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def check(args):
    with open(args.design) as handle:
        design = json.load(handle)
    top = design["top"]
    view = "gate" if args.netlist is not None else "rtl"
    label = f"{top} {args.variant} {view}" if args.variant else f"{top} {view}"
    work = os.path.join(args.work, f"{top}_{view}")
    os.makedirs(work, exist_ok=True)

    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    all_resets = [design["reset"]] + (design.get("more_resets") or [])
    resets = [reset["port"] for reset in all_resets]
    for reset in all_resets:
        if reset.get("active", "low") != "low":
            raise CheckFailed(f"reset {reset['port']} is not active low")

    if view == "gate":
        if not args.netlist:
            raise CheckFailed("no netlist given")
        require_files(args.netlist + [args.cells])
        print(f"{label}: netlists {' '.join(args.netlist)}")
        stubs = physical_stubs(args.netlist, [args.cells] + MACRO_MODELS, os.path.join(work, "physical_cells.v"))
        sources = [args.cells, stubs] + MACRO_MODELS + args.netlist
    else:
        sources = MACRO_MODELS + [args.cells] + design["files"]

    ports = read_ports(design)
    port_names = {name for name, _, _ in ports}
    for name in list(clocks) + resets:
        if name not in port_names:
            raise CheckFailed(f"{name} is not a port of {top}")
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    checked = [(name, width) for name, width in outputs if name not in DATA_OUTPUTS]
    skipped = [name for name, _ in outputs if name in DATA_OUTPUTS]

    slowest = max(clocks.values())
    hold_ns = 8 * slowest
    run_ns = max(100 * slowest, 200.0)
    bench = os.path.join(work, "nio_reset_tb.sv")
    write_bench(bench, design, ports, clocks, resets, checked, hold_ns, run_ns)

    start = time.time()
    binary = os.path.join(work, "nio_reset_tb.vvp")
    compile_log = os.path.join(work, "compile.log")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", "nio_reset_tb", bench] + sources
    if run_logged(command, compile_log, args.timeout) != 0:
        raise CheckFailed(f"iverilog failed, see {compile_log}")
    run_log = os.path.join(work, "run.log")
    if run_logged(["vvp", "-n", binary], run_log, args.timeout) is None:
        raise CheckFailed(f"simulation still running after {args.timeout} s, see {run_log}")
    seconds = time.time() - start

    with open(run_log) as handle:
        text = handle.read()
    if "RESET_X_END" not in text:
        raise CheckFailed(f"simulation did not reach its end, see {run_log}")
    unknown = re.findall(r"^RESET_X_PORT (\S+) (\S+) (\S+)$", text, re.M)

    print(f"{label}: {len(checked)} control outputs sampled for {run_ns:.0f} ns from the end of the reset hold; "
          f"not checked: {', '.join(skipped) or 'none'}")
    for name, at, value in unknown:
        print(f"  {name} is X or Z at {at} ns: {value}")
    figure = f"{len(unknown)} of {len(checked)} control outputs X or Z after reset ({seconds:.0f} s)"
    if unknown:
        raise CheckFailed(figure + ": " + " ".join(name for name, _, _ in unknown))
    return label, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design json of the level")
    parser.add_argument("--netlist", nargs="*", default=None,
                        help="netlists to simulate instead of the RTL, top level first")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--work", default="build/sim/reset_x")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--variant", help="layout variant of the netlist, for the log")
    args = parser.parse_args()
    label = f"{os.path.basename(args.design).split('.')[0]} {'gate' if args.netlist is not None else 'rtl'}"
    try:
        label, figure = check(args)
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL reset-x {label}: {error}")
        sys.exit(1)
    print(f"PASS reset-x {label}: {figure}")


if __name__ == "__main__":
    main()
