#!/usr/bin/env python3
import argparse
import re
import sys

# pins of the die that face the PHY
PHY_FACING = re.compile(r"^(phy_\w+|wstb_clk|rden_clk|wstb_rst_n|rden_rst_n)$")


def netlist_ports(path, module):
    """{name: (direction, width)} from the declarations of a flow netlist."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL phy wrapper: no module {module} in {path}")
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 match.group(1), re.M):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    return ports


def ansi_ports(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"module {module}\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"FAIL phy wrapper: no module {module} in {path}")
    header = re.sub(r"//.*", "", match.group(1))
    ports = {}
    for direction, high, low, name in re.findall(r"(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", header):
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--phy", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = netlist_ports(args.top_netlist, "nio_top")
    phy = ansi_ports(args.phy, "nio_phy")
    if not top or not phy:
        sys.exit("FAIL phy wrapper: no ports read")

    # each PHY pin meets a die pin of the other direction and the same width
    wrong = []
    for name, (direction, width) in sorted(phy.items()):
        if name not in top:
            wrong.append(f"{name}: not a port of nio_top")
        elif top[name][0] == direction or top[name][1] != width:
            wrong.append(f"{name}: PHY {direction} [{width}], die {top[name][0]} [{top[name][1]}]")
    wrong += [f"{name}: die port with no PHY pin" for name in sorted(top) if PHY_FACING.match(name) and name not in phy]
    if wrong:
        print("\n".join(f"  {line}" for line in wrong))
        sys.exit(f"FAIL phy wrapper: {len(wrong)} pins of nio_phy and nio_top disagree")

    outer = [name for name in top if name not in phy]
    lines = [f"module nio_die ({', '.join(outer)});"]
    for name in outer:
        direction, width = top[name]
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    for name in phy:
        width = phy[name][1]
        lines.append(f"  wire {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append("")
    lines.append("  nio_top u_top (" + ",".join(f"\n    .{name}({name})" for name in top) + ");")
    lines.append("  nio_phy u_phy (" + ",".join(f"\n    .{name}({name})" for name in phy) + ");")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"phy wrapper: {len(phy)} PHY ports match nio_top, {len(outer)} ports left on nio_die")


if __name__ == "__main__":
    main()
