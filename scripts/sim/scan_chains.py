#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simlib import CheckFailed, physical_stubs, require_files, run_logged  # noqa: E402

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7/lib/NLDM"
MACRO_MODELS = ["models/nio_macro_fault_pkg.sv", "models/fakeram_256x64.v", "models/fakeregfile_64x64.v"]
TESTER_PERIOD = 10.0
EXTRA_CYCLES = 48

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(CK)?INV\w*_ASAP7_")
PLAIN_FLOP = re.compile(r"^DFF\w*_ASAP7_")


def read_json(netlists, top, work, cells):
    lib_dir = os.path.join(os.path.dirname(cells), "lib")
    libs = sorted(glob.glob(os.path.join(lib_dir, "*.lib")))
    if not libs:
        raise CheckFailed(f"no Liberty copies in {lib_dir}, run the cell model step first")
    libs += [f"{PLATFORM}/fakeram_256x64.lib", f"{PLATFORM}/fakeregfile_64x64.lib"]
    stubs = physical_stubs(netlists, [cells] + MACRO_MODELS,
                           os.path.join(work, "physical_cells.v"))
    path = os.path.join(work, "netlist.json")
    script = "; ".join([f"read_liberty -lib {lib}" for lib in libs]
                       + [f"read_verilog -lib {stubs}", f"read_verilog {' '.join(netlists)}",
                          f"hierarchy -check -top {top}", f"write_json {path}"])
    code = run_logged(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"), 900)
    if code != 0:
        raise CheckFailed(f"yosys could not read the netlists, see {work}/yosys.log")
    with open(path) as handle:
        return json.load(handle)["modules"], stubs


class Tracer:

    def __init__(self, modules):
        self.modules = modules
        self.chains = {}
        self.drivers = {}
        self.inputs = {}
        self.domains = {}

    def module_drivers(self, name):
        if name in self.drivers:
            return self.drivers[name], self.inputs[name]
        module = self.modules[name]
        drivers = {}
        for cell_name, cell in module["cells"].items():
            directions = cell.get("port_directions") or self.port_directions(cell["type"])
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        drivers[bit] = (cell_name, pin, index)
        inputs = {}
        for port, info in module["ports"].items():
            if info["direction"] == "input":
                for index, bit in enumerate(info["bits"]):
                    inputs[bit] = (port, index)
        self.drivers[name] = drivers
        self.inputs[name] = inputs
        return drivers, inputs

    def port_directions(self, type_name):
        module = self.modules.get(type_name)
        if not module:
            return {}
        return {port: info["direction"] for port, info in module["ports"].items()}

    def domain(self, name, bit):
        """The clock port behind a clock pin, through buffers and inverters. A
        clock switch is named by the clock ports that meet in it, core_clk last."""
        key = (name, bit)
        if key in self.domains:
            return self.domains[key]
        module = self.modules[name]
        drivers, inputs = self.module_drivers(name)
        start = bit
        label = None
        for _ in range(64):
            if isinstance(bit, str):
                label = f"tied {bit}"
            elif bit in inputs:
                label = inputs[bit][0]
            elif bit not in drivers:
                label = "undriven"
            else:
                cell_name, pin, _ = drivers[bit]
                cell = module["cells"][cell_name]
                if BUFFER.match(cell["type"]) or INVERTER.match(cell["type"]):
                    bit = cell["connections"]["A"][0]
                    continue
                label = self.switch(name, cell_name)
            break
        if label is None:
            raise CheckFailed(f"{name}: clock net {start} not traced to its root")
        self.domains[key] = label
        return label

    def switch(self, name, root):
        module = self.modules[name]
        drivers, inputs = self.module_drivers(name)
        ports = set()
        seen = set()
        cells = [root]
        while cells:
            cell_name = cells.pop()
            if cell_name in seen or len(seen) > 200:
                continue
            seen.add(cell_name)
            cell = module["cells"][cell_name]
            if SCAN_FLOP.match(cell["type"]) or PLAIN_FLOP.match(cell["type"]):
                continue
            directions = cell.get("port_directions") or self.port_directions(cell["type"])
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "input":
                    continue
                for bit in bits:
                    if bit in inputs:
                        ports.add(inputs[bit][0])
                    elif bit in drivers:
                        cells.append(drivers[bit][0])
        clocks = sorted((port for port in ports if port.endswith("_clk")), key=lambda port: (port == "core_clk", port))
        if not clocks:
            raise CheckFailed(f"{name}: clock root {root} reaches no clock port")
        return "|".join(clocks)

    def chain(self, name, index):
        """Flops, inverting stages and lockup latches from scan_in[k] to scan_out[index] of a module.

        stages lists each flop and latch with its clock domain, and segments the
        instances passed, both in shift order from scan_in."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        drivers, inputs = self.module_drivers(name)
        bit = module["ports"]["scan_out"]["bits"][index]
        flops = 0
        inversions = 0
        latches = []
        stages = []
        segments = []
        spares = []
        where = f"{name}.scan_out[{index}]"
        seen = set()
        while True:
            if isinstance(bit, str):
                raise CheckFailed(f"{where} is tied to {bit} after {flops} flops")
            if bit in seen:
                raise CheckFailed(f"{where} runs in a loop")
            seen.add(bit)
            if bit in inputs:
                port, start = inputs[bit]
                if port != "scan_in":
                    raise CheckFailed(f"{where} reaches input {port}[{start}] after {flops} flops")
                result = {"start": start, "flops": flops, "inversions": inversions, "latches": latches[::-1],
                          "stages": stages[::-1], "segments": segments[::-1], "spares": spares}
                self.chains[key] = result
                return result
            if bit not in drivers:
                raise CheckFailed(f"{where} reaches an undriven net after {flops} flops")
            cell_name, pin, pin_index = drivers[bit]
            cell = module["cells"][cell_name]
            kind = cell["type"]
            pins = cell["connections"]
            if SCAN_FLOP.match(kind):
                flops += 1
                inversions += pin == "QN"
                if SPARE.match(cell_name):
                    spares.append(cell_name.lstrip("\\"))
                stages.append(("flop", self.domain(name, pins["CLK"][0])))
                if segments and segments[-1]["instance"] is None:
                    segments[-1]["flops"] += 1
                else:
                    segments.append({"instance": None, "level": name, "flops": 1})
                bit = pins["SI"][0]
            elif LATCH.match(kind):
                latches.append(cell_name)
                stages.append(("latch", self.domain(name, pins["CLK"][0])))
                bit = pins["D"][0]
            elif BUFFER.match(kind):
                bit = pins["A"][0]
            elif INVERTER.match(kind):
                inversions += 1
                bit = pins["A"][0]
            elif kind in self.modules and "scan_out" in self.modules[kind]["ports"] and pin == "scan_out":
                inner = self.chain(kind, pin_index)
                flops += inner["flops"]
                inversions += inner["inversions"]
                latches += [f"{cell_name}/{latch}" for latch in inner["latches"][::-1]]
                spares += [f"{cell_name}/{spare}" for spare in inner["spares"]]
                stages += inner["stages"][::-1]
                segments.append({"instance": cell_name, "level": kind, "in": inner["start"], "out": pin_index,
                                 "flops": inner["flops"]})
                bit = pins["scan_in"][inner["start"]]
            else:
                raise CheckFailed(f"{where} reaches {kind} {cell_name} pin {pin} after {flops} flops")


def domain_order(stages):
    """The clock domains of a chain in shift order, each run of one domain once."""
    order = []
    for _, domain in stages:
        if not order or order[-1] != domain:
            order.append(domain)
    return order


def read_map(path):
    """The rows of the scan chain table of the MBIST and scan map."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(number for number, line in enumerate(lines)
                     if line.strip() == "Scan chains" and number + 1 < len(lines) and lines[number + 1].startswith("---"))
        rule = next(number for number in range(start, len(lines)) if lines[number].startswith("="))
    except StopIteration:
        raise CheckFailed(f"{path} has no scan chain table")
    spans = [match.span() for match in re.finditer(r"=+", lines[rule])]

    def cells(line):
        return [line[begin:(spans[index + 1][0] if index + 1 < len(spans) else len(line))].strip()
                for index, (begin, _) in enumerate(spans)]

    header = cells(lines[rule + 1])
    if lines[rule + 2] != lines[rule]:
        raise CheckFailed(f"{path}: scan chain table has no header rule")
    rows = []
    for line in lines[rule + 3:]:
        if line == lines[rule]:
            break
        if not line.strip():
            raise CheckFailed(f"{path}: scan chain table ends without its closing rule")
        rows.append(dict(zip(header, cells(line))))
    else:
        raise CheckFailed(f"{path}: scan chain table ends without its closing rule")
    needed = ["Chain", "Level", "Instance", "Partition chain", "Flops", "Lockup latches", "Clock domains, scan_in first"]
    missing = [name for name in needed if name not in header]
    if missing:
        raise CheckFailed(f"{path}: scan chain table has no column {', '.join(missing)}")
    return rows


def expected_chains(rows, top, count, path):
    """{index: (flops, latches, domains, where)} that the map gives the chains of module top,
    where being the instance and its chain that a chain of the die passes."""
    def entry(row, strip=""):
        latches = [] if row["Lockup latches"] == "none" else row["Lockup latches"].split()
        if strip:
            latches = [latch[len(strip):] if latch.startswith(strip) else latch for latch in latches]
        where = None if strip else (row["Instance"], row["Partition chain"])
        return int(row["Flops"]), latches, row["Clock domains, scan_in first"], where

    own = [row for row in rows if row["Level"] == top and row["Instance"] == "top"]
    if own:
        # the die: every row is one of its chains
        expected = {int(row["Chain"]): entry(row) for row in rows}
        if len(expected) != len(rows):
            raise CheckFailed(f"{path} lists a chain twice")
    else:
        expected = {}
        for row in rows:
            if row["Level"] != top:
                continue
            index = int(row["Partition chain"])
            value = entry(row, row["Instance"] + "/")
            if expected.setdefault(index, value) != value:
                raise CheckFailed(f"{path}: the instances of {top} disagree on chain {index}")
    if sorted(expected) != list(range(count)):
        raise CheckFailed(f"{path} gives {top} {len(expected)} chains, the netlist has {count}")
    return expected


# The spare islands' scan flops (flow/scripts/spares.tcl names them
# nio_spare_COLUMN_ROW_KIND) stand off the chains, their inputs on the
# island's tie net and their outputs open, for a metal-only change; they are
# counted apart and must stay off the chains. A metal-only change that gives
# one a clock takes it into a chain, so a spare flop whose clock has left
# the tie net counts as a chain flop.
SPARE = re.compile(r"^\\?nio_spare_(\d+)_(\d+)_")


def clock_tied(tracer, module, instance, cell):
    """Whether a spare flop's clock is still its island's tie net, driven by
    the island's tie cell nio_spare_COLUMN_ROW_tie."""
    column, row = SPARE.match(instance).groups()
    bit = cell["connections"].get("CLK", [None])[0]
    drivers, _ = tracer.module_drivers(module)
    driver = drivers.get(bit) if not isinstance(bit, str) else None
    return driver is not None and driver[0].lstrip("\\") == f"nio_spare_{column}_{row}_tie"


def count_cells(modules, top, tracer):
    """Counts of chain, spare and plain flops, and the spare flops clocked off
    their tie net by hierarchical name, each copy of a partition apart."""
    counts = {"scan": 0, "plain": 0, "spare": 0}
    live = {}

    def walk(name, prefix):
        for instance, cell in modules[name]["cells"].items():
            kind = cell["type"]
            if SCAN_FLOP.match(kind) and SPARE.match(instance) and clock_tied(tracer, name, instance, cell):
                counts["spare"] += 1
            elif SCAN_FLOP.match(kind):
                counts["scan"] += 1
                if SPARE.match(instance):
                    try:
                        domain = tracer.domain(name, cell["connections"]["CLK"][0])
                    except CheckFailed:
                        domain = "no clock port"
                    live[prefix + instance.lstrip("\\")] = domain
            elif PLAIN_FLOP.match(kind):
                counts["plain"] += 1
            elif kind in modules and modules[kind]["cells"]:
                walk(kind, f"{prefix}{instance}/")

    walk(top, "")
    return counts, live


def write_bench(path, pattern_path, top, ports, clocks, resets, cycles):
    lines = ["`timescale 1ns/1ps", "", "module nio_scan_tb;", "", "  reg tester_clk = 1'b0;"]
    width = len(ports["scan_in"]["bits"])
    for name, info in ports.items():
        size = len(info["bits"])
        vector = f"[{size - 1}:0] " if size > 1 else ""
        if info["direction"] == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clocks:
            lines.append(f"  wire {name} = tester_clk;")
        elif name in ("test_mode", "scan_en") or name in resets or name == "ahb_hready":
            lines.append(f"  reg {name} = 1'b1;")
        else:
            lines.append(f"  reg {vector}{name} = '0;")
    lines += ["", f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;", ""]
    lines += [f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in ports))
    lines += ["  );", ""]
    half = TESTER_PERIOD / 2
    # scan_in changes after the falling edge, scan_out is sampled just
    # before the rising edge
    lines += ["  initial begin",
              f"    $readmemb(\"{pattern_path}\", pattern);",
              f"    #{half:.1f};",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      #1.0 scan_in = pattern[cycle];",
              "      #3.0 $display(\"SCAN %0d %b\", cycle, scan_out);",
              f"      #1.0 tester_clk = 1'b1;",
              f"      #{half:.1f} tester_clk = 1'b0;",
              "    end",
              "    $display(\"SCAN_END\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="top level first")
    parser.add_argument("--design", help="design json giving top, clocks and resets")
    parser.add_argument("--top")
    parser.add_argument("--clocks", nargs="+", default=[], help="clock ports, all driven by the tester clock")
    parser.add_argument("--resets", nargs="*", default=[], help="active-low resets, held high")
    parser.add_argument("--map", help="MBIST and scan map whose chain table the netlist must match")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--work", default="build/sim/scan")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--variant", help="layout variant of the top level, for the log")
    args = parser.parse_args()
    if args.design:
        with open(args.design) as handle:
            design = json.load(handle)
        args.top = args.top or design["top"]
        args.clocks = args.clocks or [clock["port"] for clock in design["clocks"]]
        args.resets = args.resets or [reset["port"] for reset in [design["reset"]] + (design.get("more_resets") or [])]
    if not args.top or not args.clocks:
        parser.error("give --design or --top and --clocks")

    label = f"{args.top} {args.variant}" if args.variant else args.top
    work = os.path.join(args.work, args.top)
    os.makedirs(work, exist_ok=True)
    print(f"netlists: {' '.join(args.netlist)}")
    if args.map:
        print(f"map: {args.map}")
    start = time.time()
    try:
        require_files(args.netlist + [args.cells] + ([args.map] if args.map else []))
        modules, stubs = read_json(args.netlist, args.top, work, args.cells)
        top = modules.get(args.top)
        if top is None:
            raise CheckFailed(f"no module {args.top} in the netlists")
        ports = top["ports"]
        for name in ["test_mode", "scan_en", "scan_in", "scan_out"] + args.clocks:
            if name not in ports:
                raise CheckFailed(f"{args.top} has no port {name}")
        tracer = Tracer(modules)
        counts, live = count_cells(modules, args.top, tracer)
        if counts["scan"] == 0:
            raise CheckFailed(f"no scan flops in the netlist ({counts['plain']} plain flops), chains not stitched")

        chains = []
        for index in range(len(ports["scan_out"]["bits"])):
            chain = tracer.chain(args.top, index)
            if chain["start"] != index:
                raise CheckFailed(f"scan_out[{index}] starts at scan_in[{chain['start']}]")
            chains.append(chain)
        if args.map:
            mapped = expected_chains(read_map(args.map), args.top, len(chains), args.map)
            differ = []
            for index, chain in enumerate(chains):
                flops, latches, domains, where = mapped[index]
                traced = " > ".join(domain_order(chain["stages"]))
                passed = [(segment["instance"], str(segment["in"])) for segment in chain["segments"]
                          if segment["instance"]] or [("top", "")]
                if where and [where] != passed:
                    differ.append(f"chain {index}: passes {' '.join('/'.join(item) for item in passed)}, "
                                  f"the map gives {'/'.join(where)}")
                if flops != chain["flops"]:
                    differ.append(f"chain {index}: {chain['flops']} flops, the map gives {flops}")
                if latches != chain["latches"]:
                    differ.append(f"chain {index}: lockup latches {' '.join(chain['latches']) or 'none'}, "
                                  f"the map gives {' '.join(latches) or 'none'}")
                if domains != traced:
                    differ.append(f"chain {index}: domains {traced}, the map gives {domains}")
            for line in differ[:10]:
                print(f"  {line}")
            if differ:
                raise CheckFailed(f"the netlist disagrees with {args.map} ({len(differ)} found)")
            print(f"the {len(chains)} chains match {args.map}")
            lengths = [mapped[index][0] for index in range(len(chains))]
        else:
            lengths = [chain["flops"] for chain in chains]
        on_chains = sum(lengths)
        chained = {spare: index for index, chain in enumerate(chains) for spare in chain["spares"]}
        taken = "".join(f", spare {spare} ({live.get(spare, 'clock tied')}) on chain {index}"
                        for spare, index in sorted(chained.items()))
        print(f"traced {len(chains)} chains, {min(lengths)} to {max(lengths)} flops, "
              f"{sum(len(chain['latches']) for chain in chains)} lockup latches; "
              f"{on_chains} of {counts['scan']} scan flops on chains, {counts['spare']} spare scan flops "
              f"apart, {counts['plain']} plain flops{taken}")
        empty = [str(index) for index, length in enumerate(lengths) if length == 0]
        if empty:
            raise CheckFailed(f"chains {' '.join(empty)} hold no flop")
        loose = sorted(set(live) - set(chained))
        if loose:
            raise CheckFailed(f"{len(loose)} spare scan flops clocked off their tie net on no chain: "
                              + ", ".join(f"{spare} ({live[spare]})" for spare in loose[:8]))
        tied = sorted(set(chained) - set(live))
        if tied:
            raise CheckFailed(f"{len(tied)} spare scan flops on chains with their clock on the tie net: "
                              + ", ".join(f"{spare} (chain {chained[spare]})" for spare in tied[:8]))
        if on_chains < counts["scan"]:
            raise CheckFailed(f"{counts['scan'] - on_chains} scan flops on no chain")
        if on_chains > counts["scan"]:
            raise CheckFailed(f"{on_chains - counts['scan']} more flops on the chains than scan flops "
                              f"with a live clock")

        cycles = max(lengths) + EXTRA_CYCLES
        width = len(ports["scan_in"]["bits"])
        generator = random.Random(args.seed)
        rows = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
        pattern_path = os.path.abspath(os.path.join(work, "pattern.txt"))
        with open(pattern_path, "w") as handle:
            for row in rows:
                handle.write("".join(str(value) for value in reversed(row)) + "\n")
        bench = os.path.join(work, "nio_scan_tb.sv")
        write_bench(bench, pattern_path, args.top, ports, set(args.clocks), set(args.resets), cycles)

        binary = os.path.join(work, "nio_scan_tb.vvp")
        sources = [bench, args.cells, stubs] + MACRO_MODELS + args.netlist
        code = run_logged(["iverilog", "-g2012", "-o", binary, "-s", "nio_scan_tb"] + sources,
                          os.path.join(work, "compile.log"), args.timeout)
        if code != 0:
            raise CheckFailed(f"iverilog failed, see {work}/compile.log")
        log = os.path.join(work, "run.log")
        code = run_logged(["vvp", "-n", binary], log, args.timeout)
        if code is None:
            raise CheckFailed(f"shift simulation still running after {args.timeout} s")
        samples = {}
        finished = False
        with open(log) as handle:
            for line in handle:
                match = re.match(r"SCAN (\d+) ([01xz]+)$", line.strip())
                if match:
                    samples[int(match.group(1))] = match.group(2)[::-1]
                finished = finished or line.startswith("SCAN_END")
        if not finished or len(samples) != cycles:
            raise CheckFailed(f"shift simulation ended early ({len(samples)} of {cycles} cycles), see {log}")

        # each chain must show its own pattern, delayed by its traced length
        wrong = []
        for index, chain in enumerate(chains):
            length = lengths[index]
            invert = chain["inversions"] % 2
            observed = [samples[cycle][index] for cycle in range(cycles)]
            expected = [str(rows[cycle - length][index] ^ invert) for cycle in range(length, cycles)]
            if observed[length:] != expected:
                delays = [(delay, parity) for delay in range(0, cycles - 16)
                          for parity in (0, 1)
                          if observed[delay:] == [str(rows[cycle - delay][index] ^ parity)
                                                  for cycle in range(delay, cycles)]]
                seen = "does not shift the pattern"
                if delays:
                    delay, parity = delays[0]
                    seen = f"shows the pattern after {delay} flops" + (" inverted" if parity != invert else "")
                first = next(cycle for cycle in range(length, cycles) if observed[cycle] != expected[cycle - length])
                wrong.append(f"chain {index} (traced {length} flops) {seen}, first wrong bit at cycle {first}: "
                             f"{observed[first]} for {expected[first - length]}")
        seconds = time.time() - start
        for line in wrong[:10]:
            print(f"  {line}")
        if wrong:
            raise CheckFailed(f"{len(wrong)} of {len(chains)} chains wrong at scan_out ({seconds:.0f} s)")
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan-shift {label}: {error}")
        sys.exit(1)

    print(f"PASS scan-shift {label}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops "
          f"shift {cycles} bits each with {'the length the map gives' if args.map else 'their traced length'} "
          f"and contents ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
