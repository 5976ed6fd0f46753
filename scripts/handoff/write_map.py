#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
from scan_chains import BUFFER, INVERTER, LATCH, PLAIN_FLOP, SCAN_FLOP, Tracer, domain_order, read_json  # noqa: E402
from simlib import CheckFailed, require_files  # noqa: E402

MACROS = ("fakeram_256x64", "fakeregfile_64x64")
PARTITIONS = ("nio_slice", "nio_io")
FLOP = re.compile(f"{SCAN_FLOP.pattern}|{PLAIN_FLOP.pattern}|{LATCH.pattern}")


class Netlist:
    """Drivers and loads of one module of the netlist JSON."""

    def __init__(self, modules, name):
        self.modules = modules
        self.name = name
        self.module = modules[name]
        self.drivers = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        for cell_name, cell in self.module["cells"].items():
            directions = cell.get("port_directions") or {
                port: info["direction"] for port, info in modules.get(cell["type"], {}).get("ports", {}).items()}
            for pin, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for port, info in self.module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                (self.inputs if info["direction"] == "input" else self.outputs)[bit] = (port, index)

    def kind(self, cell_name):
        return self.module["cells"][cell_name]["type"]

    def combinational(self, cell_name):
        kind = self.kind(cell_name)
        return not (FLOP.match(kind) or kind in MACROS or self.modules.get(kind, {}).get("cells"))

    def through_buffers(self, bit):
        """The cell and pin that drive a net, past buffers and inverters."""
        while bit in self.drivers:
            cell_name, pin, index = self.drivers[bit]
            kind = self.kind(cell_name)
            if not (BUFFER.match(kind) or INVERTER.match(kind)):
                return cell_name, pin, index
            bit = self.module["cells"][cell_name]["connections"]["A"][0]
        return None

    def fan_in(self, bits):
        """Sequential cells, instance pins and input ports that reach the nets through logic."""
        found = set()
        seen = set()
        bits = list(bits)
        while bits:
            bit = bits.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.inputs:
                found.add(("port", self.inputs[bit]))
                continue
            if bit not in self.drivers:
                continue
            cell_name, pin, index = self.drivers[bit]
            if not self.combinational(cell_name):
                found.add(("cell", cell_name, pin, index))
                continue
            cell = self.module["cells"][cell_name]
            bits += [bit for name, values in cell["connections"].items() if name != pin for bit in values]
        return found

    def fan_out(self, bits):
        """Sequential cells, instance pins and output ports that the nets reach through logic."""
        found = set()
        seen = set()
        bits = list(bits)
        while bits:
            bit = bits.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            if bit in self.outputs:
                found.add(("port", self.outputs[bit]))
            for cell_name, pin, index in self.loads.get(bit, []):
                if not self.combinational(cell_name):
                    found.add(("cell", cell_name, pin, index))
                    continue
                cell = self.module["cells"][cell_name]
                directions = cell.get("port_directions", {})
                bits += [bit for name, values in cell["connections"].items()
                         if directions.get(name) == "output" for bit in values]
        return found


def base_name(cell_name):
    return re.sub(r"\$.*$", "", cell_name)


def partition_macros(modules, level):
    """Each macro of a partition with its wrapper, engine and the engine's fail bit."""
    netlist = Netlist(modules, level)
    wrappers = {}
    for cell_name, cell in netlist.module["cells"].items():
        if cell["type"] in MACROS:
            wrapper, _, inner = cell_name.rpartition(".")
            if inner != "u_ram":
                raise CheckFailed(f"{level}: macro {cell_name} is not a wrapper's u_ram")
            wrappers[wrapper] = {"macro": cell_name, "master": cell["type"]}
    if not wrappers:
        raise CheckFailed(f"{level}: no macro in the netlist")

    for index, bit in enumerate(netlist.module["ports"]["mbist_fail"]["bits"]):
        driver = netlist.through_buffers(bit)
        if driver is None or not FLOP.match(netlist.kind(driver[0])):
            raise CheckFailed(f"{level}: mbist_fail[{index}] is not driven by a flop")
        flop = base_name(driver[0])
        match = re.match(r"^(\S+)\.fail\[(\d+)\]$", flop)
        if not match:
            raise CheckFailed(f"{level}: mbist_fail[{index}] comes from {flop}, not an engine's fail bit")
        engine = match.group(1)
        data = netlist.module["cells"][driver[0]]["connections"]["D"]
        reached = {base_name(item[1]).split(".")[0] for item in netlist.fan_in(data) if item[0] == "cell"}
        compared = sorted(reached & set(wrappers))
        if len(compared) != 1:
            raise CheckFailed(f"{level}: fail bit {flop} compares {len(compared)} wrappers ({' '.join(compared)})")
        entry = wrappers[compared[0]]
        if "fail_port" in entry:
            raise CheckFailed(f"{level}: {compared[0]} has two fail bits")
        entry.update({"engine": engine, "fail_flop": flop, "fail_port": index})

        # the collar: the engine reaches the macro's inputs
        macro = netlist.module["cells"][entry["macro"]]
        inputs = [bit for pin, bits in macro["connections"].items()
                  if macro["port_directions"].get(pin) == "input" and "clk" not in pin for bit in bits]
        sources = {base_name(item[1]) for item in netlist.fan_in(inputs) if item[0] == "cell"}
        if not any(source.startswith(engine + ".") for source in sources):
            raise CheckFailed(f"{level}: no collar lets {engine} reach {entry['macro']}")
    missing = [wrapper for wrapper, entry in wrappers.items() if "fail_port" not in entry]
    if missing:
        raise CheckFailed(f"{level}: no fail bit for {' '.join(missing)}")
    return wrappers


def register_offset(path, name):
    with open(path) as handle:
        match = re.search(rf"localparam\s+logic\s*\[\d+:0\]\s*REG_{name}\s*=\s*\d*'d(\d+)\s*;", handle.read())
    if not match:
        raise CheckFailed(f"no REG_{name} in {path}")
    return 4 * int(match.group(1))


def top_fail_bits(modules, instances):
    """{(instance, partition fail bit): register bit}, from each partition pin to the
    manager's fail flop and on to the AHB read data."""
    netlist = Netlist(modules, "nio_top")
    bits = {}
    for instance, level in instances.items():
        connection = netlist.module["cells"][instance]["connections"]["mbist_fail"]
        for index, bit in enumerate(connection):
            flops = {base_name(item[1]): item[1] for item in netlist.fan_out([bit])
                     if item[0] == "cell" and FLOP.match(netlist.kind(item[1]))}
            if len(flops) != 1:
                raise CheckFailed(f"nio_top: {instance}/mbist_fail[{index}] reaches {len(flops)} flops")
            name, cell_name = next(iter(flops.items()))
            match = re.match(r"^(\S+)\.fail\[(\d+)\]$", name)
            if not match:
                raise CheckFailed(f"nio_top: {instance}/mbist_fail[{index}] is held in {name}")
            register_bit = int(match.group(2))
            outputs = netlist.module["cells"][cell_name]["connections"]
            read = {item[1] for item in netlist.fan_out(outputs.get("QN", []) + outputs.get("Q", []))
                    if item[0] == "port"}
            if ("ahb_hrdata", register_bit) not in read:
                raise CheckFailed(f"nio_top: {name} does not reach ahb_hrdata[{register_bit}]")
            bits[(instance, index)] = (name, register_bit)
    return bits


def places(odb, work, tag):
    out = os.path.join(work, f"{tag}_places.txt")
    log = os.path.join(work, f"{tag}_places.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "macro_places.tcl")
    with open(log, "w") as handle:
        code = subprocess.call(["openroad", "-exit", "-no_init", "-threads", "1", script], stdout=handle,
                               stderr=subprocess.STDOUT, env=dict(os.environ, HANDOFF_ODB=odb, HANDOFF_OUT=out))
    if code != 0 or not os.path.exists(out):
        raise CheckFailed(f"openroad could not read {odb}, see {log}")
    found = {}
    with open(out) as handle:
        units = int(handle.readline().split()[1])
        for line in handle:
            name, master, orient, *box = line.split()
            found[name] = (master, orient, [int(value) / units for value in box])
    return found


def table(rows):
    """A simple reStructuredText table; the first row is the header."""
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


def describe(wrapper):
    match = re.match(r"^u_(bank|wr_bank|rd_bank)(\d+)$", wrapper)
    if not match:
        return wrapper
    return {"bank": "cache bank", "wr_bank": "write FIFO bank", "rd_bank": "read FIFO bank"}[match.group(1)] \
        + f" {match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="results folder of nio_top")
    parser.add_argument("--slice", required=True, help="results folder of nio_slice")
    parser.add_argument("--io", required=True, help="results folder of nio_io")
    parser.add_argument("--regs", help="RTL of the register file, by default that of --design")
    parser.add_argument("--design", default="designs/nio_top.json", help="design json of the top")
    parser.add_argument("--cells", default="build/sim/cells/asap7_cells.v")
    parser.add_argument("--work", default="build/handoff_work/map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folders = {"nio_top": args.top, "nio_slice": args.slice, "nio_io": args.io}
    netlists = [os.path.join(folders[level], "6_final.v") for level in folders]
    odbs = {level: os.path.join(folders[level], "6_final.odb") for level in folders}
    os.makedirs(args.work, exist_ok=True)
    try:
        if not args.regs:
            with open(args.design) as handle:
                found = [path for path in json.load(handle)["files"] if os.path.basename(path) == "nio_ahb_regs.sv"]
            if len(found) != 1:
                raise CheckFailed(f"{args.design} lists {len(found)} files nio_ahb_regs.sv")
            args.regs = found[0]
        require_files(netlists + list(odbs.values()) + [args.regs, args.cells])
        modules, _ = read_json(netlists, "nio_top", args.work, args.cells)
        top = modules["nio_top"]

        # macros
        instances = {name: cell["type"] for name, cell in top["cells"].items() if cell["type"] in PARTITIONS}
        wrappers = {level: partition_macros(modules, level) for level in PARTITIONS}
        fail_bits = top_fail_bits(modules, instances)
        offset = register_offset(args.regs, "MBIST_FAIL")
        where = {level: places(odbs[level], args.work, level) for level in folders}
        macro_rows = [["Fail bit", "Macro instance", "Macro", "Use", "Plane", "Collar", "Engine", "Location (um)"]]
        entries = []
        for instance, level in instances.items():
            master, orient, box = where["nio_top"][instance]
            if orient != "R0":
                raise CheckFailed(f"nio_top: {instance} is placed {orient}, which the map does not turn")
            for wrapper, entry in wrappers[level].items():
                _, _, inner = where[level][entry["macro"]]
                register_bit = fail_bits[(instance, entry["fail_port"])][1]
                plane = re.match(r"^u_slice(\d+)$", instance)
                entries.append((register_bit, [
                    f"MBIST_FAIL[{register_bit}]", f"{instance}/{entry['macro']}", entry["master"],
                    describe(wrapper), plane.group(1) if plane else "",
                    f"{instance}/{wrapper}", f"{instance}/{entry['engine']} fail[{entry['fail_port']}]",
                    f"{box[0] + inner[0]:.3f}, {box[1] + inner[1]:.3f}"]))
        bits = sorted(bit for bit, _ in entries)
        if bits != list(range(len(bits))):
            raise CheckFailed(f"fail bits {bits} are not one for each macro")
        macro_rows += [row for _, row in sorted(entries)]

        # chains
        tracer = Tracer(modules)
        chain_rows = [["Chain", "Level", "Instance", "Partition chain", "Flops", "Lockup latches",
                       "Clock domains, scan_in first"]]
        count = len(top["ports"]["scan_out"]["bits"])
        lengths = []
        for index in range(count):
            chain = tracer.chain("nio_top", index)
            if chain["start"] != index:
                raise CheckFailed(f"scan_out[{index}] starts at scan_in[{chain['start']}]")
            inner = [segment for segment in chain["segments"] if segment["instance"]]
            if len(inner) > 1:
                raise CheckFailed(f"chain {index} passes {len(inner)} partitions")
            segment = inner[0] if inner else {"instance": "", "level": "nio_top"}
            if inner and (segment["in"] != segment["out"] or len(chain["segments"]) > 1):
                raise CheckFailed(f"chain {index} enters {segment['instance']} at scan_in[{segment['in']}] "
                                  f"and leaves at scan_out[{segment['out']}]")
            lengths.append(chain["flops"])
            chain_rows.append([str(index), segment["level"], segment["instance"] or "top",
                               str(segment["out"]) if inner else "", str(chain["flops"]),
                               " ".join(chain["latches"]) or "none", " > ".join(domain_order(chain["stages"]))])
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL write map: {error}")
        sys.exit(1)

    sources = ", ".join(f"{level} {os.path.basename(os.path.normpath(folders[level]))}" for level in folders)
    lines = [f".. generated by scripts/handoff/write_map.py from 6_final.v and 6_final.odb of {sources}",
             "",
             "MBIST and scan map",
             "==================",
             "",
             "The map is written from the final netlists and layouts. Each macro is found in its wrapper,",
             "its engine's fail bit is traced back to the macro whose read data it compares, and that bit",
             "is traced through the MBIST manager to the read data of the AHB register. Each chain is",
             "traced from ``scan_out`` back to ``scan_in`` through the partitions. The scan shift",
             "simulation reads its chains from this file and fails where the netlists disagree with it.",
             "",
             "Macros",
             "------",
             "",
             f"``MBIST_FAIL`` is the AHB register at offset 0x{offset:03X}. The collar is the wrapper that holds",
             "the macro as ``u_ram``, and the location is the macro's lower left corner on the die.",
             ""]
    lines += table(macro_rows)
    lines += ["",
              "Scan chains",
              "-----------",
              "",
              "Chain k runs from the die's ``scan_in[k]`` to ``scan_out[k]``, and a partition chain runs",
              "between the partition's ports of the same index. Domains are named by the clock port that",
              "reaches the flops. A name such as ``rden_clk|core_clk`` is a clock switch of ``u_io``,",
              "which carries the strobe clock in ``func``, ``shift`` and ``capture`` and ``core_clk`` in",
              "``mbist``. A lockup latch sits at each change of domain.",
              ""]
    lines += table(chain_rows)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"map: {len(entries)} macros, {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(len(row[5].split()) for row in chain_rows[1:] if row[5] != 'none')} lockup latches, written to {args.out}")


if __name__ == "__main__":
    main()
