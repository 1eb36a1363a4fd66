#!/usr/bin/env python3
# ==========================================================================
# cells_by_unit.py: partition cells by unit, synthesis and layout
# ==========================================================================
"""Usage: cells_by_unit.py --netlist FLAT.v --layout ROUTED.def
                        --lef FILE... [--out FILE]

FLAT.v is a flat netlist whose cell names begin with their instance
path. The layout adds the spares, the scan swap and its enable tree.
"""
import argparse
import collections
import re
import sys

UNITS = [
    ("input registers",             r"u_inputs\."),
    ("noise front end",             r"u_front\."),
    ("lag products",                r"g_lane\[\d+\]\.u_lane\.u_lag\."),
    ("whitening",                   r"g_lane\[\d+\]\.u_lane\.u_whiten\."),
    ("gradient",                    r"g_lane\[\d+\]\.u_lane\.u_grad\."),
    ("accumulator with forwarding", r"g_lane\[\d+\]\.u_lane\.u_acc\."),
    ("lane merge and read-back",    r"u_merge\."),
]
OTHERS = "others"
MACROS = "row and taps SRAMs"
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(", re.M)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def unit_of(name, master):
    if master.startswith("fake"):
        return MACROS
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return OTHERS


def read_def(path):
    masters = {}
    nets = collections.defaultdict(list)
    section = None
    net = None
    for line in open(path):
        text = line.strip()
        if text.startswith("COMPONENTS"):
            section = "components"
        elif text.startswith("NETS"):
            section = "nets"
        elif text.startswith("END "):
            section = None
        elif section == "components" and text.startswith("- "):
            words = text.split()
            masters[words[1].replace("\\", "")] = words[2]
        elif section == "nets":
            if text.startswith("- "):
                net = text.split()[1]
            if net and not text.startswith(("+", "NEW")):
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    nets[net].append((instance.replace("\\", ""), pin))
    return masters, nets


def enable_tree(masters, nets, port):
    """Buffers and inverters between a port and its loads."""
    output_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == "Y":
                output_net[instance] = net
    cells = set()
    pending = [port]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if pin == "A" and re.match(r"^(BUF|INV)", masters.get(instance, "")):
                cells.add(instance)
                if instance in output_net:
                    pending.append(output_net[instance])
    return cells


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)

    # Synthesis by unit
    cells = collections.Counter()
    registers = collections.Counter()
    area = collections.Counter()
    swap_area = 0.0
    for master, name in INSTANCE.findall(open(args.netlist).read()):
        if master not in sizes:
            if "_ASAP7_" in master or master.startswith("fake"):
                sys.exit("cells_by_unit: no LEF size for %s" % master)
            continue
        unit = unit_of(name.lstrip("\\"), master)
        cells[unit] += 1
        area[unit] += sizes[master]
        if REGISTER.match(master):
            registers[unit] += 1
            swap_area += sizes[master.replace("DFFHQN", "SDFH")] - sizes[master]
    synthesized = sum(cells.values())
    if synthesized == 0:
        sys.exit("cells_by_unit: no cells in %s" % args.netlist)

    # Layout additions
    masters, nets = read_def(args.layout)
    placed = {name: master for name, master in masters.items() if not SKIPPED.match(master)}
    spares = [name for name in placed if name.startswith("spare_")]
    scan_flops = [name for name, master in placed.items()
                  if master.startswith("SDFH") and not name.startswith("spare_")]
    scan_tree = enable_tree(masters, nets, "scan_en")
    if not scan_flops or not spares:
        sys.exit("cells_by_unit: %s has no scan flops or no spares" % args.layout)
    cells["spares"] = len(spares)
    area["spares"] = sum(sizes[placed[name]] for name in spares)
    cells["scan enable tree"] = len(scan_tree)
    area["scan enable tree"] = sum(sizes[placed[name]] for name in scan_tree)
    routed = len(placed)
    routed_area = sum(sizes[master] for master in placed.values())
    cells["buffers, clock tree, ties"] = routed - synthesized - len(spares) - len(scan_tree)
    area["buffers, clock tree, ties"] = routed_area - sum(area.values()) - swap_area

    rows = [unit for unit, pattern in UNITS] + [OTHERS, MACROS]
    lines = ["%-30s %8s %10s %12s" % ("unit", "cells", "registers", "area um2")]
    for unit in rows:
        lines.append("%-30s %8d %10d %12.1f" % (unit, cells[unit], registers[unit], area[unit]))
    lines.append("%-30s %8d %10d %12.1f" % ("synthesized", synthesized, sum(registers.values()),
                                            sum(area[unit] for unit in rows)))
    lines.append("%-30s %8d %10s %12.1f" % ("scan swap (%d flops)" % len(scan_flops), 0, "", swap_area))
    for unit in ("scan enable tree", "spares", "buffers, clock tree, ties"):
        lines.append("%-30s %8d %10s %12.1f" % (unit, cells[unit], "", area[unit]))
    lines.append("%-30s %8d %10s %12.1f" % ("routed", routed, "", routed_area))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
