#!/usr/bin/env python3
"""Where the spare cells of a layout are: one line per cluster from the DEF.

Each cluster's cells are named spare_NN_KIND_K and its tie spare_NN_tie
(flow/hooks/spares.tcl). For each cluster the script prints the box of its
placed cells, their count and the unit that the hook's report (spares.txt)
gives it, then the totals by cell kind. It fails if a cluster is not whole,
if a spare cell is not placed, or if a gate input is not on the cluster's tie.
With --used (the mapping of a metal-only ECO), the spares that the ECO took are
listed apart, by name and function, and each must be wired exactly as the
mapping says; every other spare must still be tied, with its output open.

Usage: spare_report.py DEF SPARES_TXT [--rst] [--used MAPPING_JSON]
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\S+))\s+(\S+)\s+.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spares_txt")
    parser.add_argument("--rst", action="store_true", help="print the cluster table as reStructuredText")
    parser.add_argument("--used", help="spares taken by an ECO (the JSON of eco/map_spares.py)")
    args = parser.parse_args()

    used = {}
    if args.used:
        for item in json.load(open(args.used))["spares"]:
            for spare in item["spares"]:
                used[spare["instance"]] = (item["gate"], item["cell"], spare["master"], spare["pins"])

    units = {}
    expected = None
    with open(args.spares_txt) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            name, _x, _y, unit, count = line.split()
            units[name] = unit
            expected = int(count) if expected is None else expected

    dbu = None
    clusters = defaultdict(list)
    kinds = Counter()
    masters = {}
    net_pins = {}
    section = None
    with open(args.def_file) as source:
        net = None
        in_pins = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and "spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"spare_report: unplaced or unread spare cell: {line.strip()}")
                name, number, kind, master, _status, x, y = match.groups()
                clusters[f"spare_{number}"].append((name, master, int(x), int(y)))
                kinds[re.sub(r"_\d+$", "", kind)] += 1
                masters[name] = master
            elif section == "NETS":
                start = NET.match(line)
                if start:
                    net = start.group(1)
                    net_pins[net] = []
                    in_pins = True
                # The pins come first; the wiring after "+ ROUTED" and the like has points, not pins
                if net is not None and in_pins:
                    text = line.split("+", 1)[0]
                    net_pins[net].extend(PIN.findall(text))
                    if "+" in line:
                        in_pins = False
                if line.rstrip().endswith(";"):
                    net = None
    if not dbu or not clusters:
        sys.exit(f"spare_report: no spare cells in {args.def_file}")

    # Every input of a spare gate is on its own cluster's tie net, unless an ECO took the spare
    faults = []
    seen = set()
    for net, pins in net_pins.items():
        spares = [(inst, pin) for inst, pin in pins if inst.startswith("spare_")]
        if not spares:
            continue
        clusters_on = {inst.split("_")[1] for inst, _ in spares}
        if net.startswith("spare_") and net.endswith("_lo"):
            if len(clusters_on) != 1 or any(inst.split("_")[1] != net.split("_")[1] for inst, _ in spares):
                faults.append(f"tie net {net} reaches another cluster")
            if any(inst not in (p[0] for p in spares) for inst, _ in pins):
                faults.append(f"tie net {net} reaches a cell that is not a spare")
        for inst, pin in spares:
            if inst in used:
                wanted = used[inst][3].get(pin)
                if wanted != net:
                    faults.append(f"used spare {inst}/{pin} is on {net}, the ECO's mapping gives {wanted}")
                seen.add((inst, pin))
            elif not (net.startswith("spare_") and net.endswith("_lo")) \
                    and not (pin == "CLK" and masters.get(inst, "").startswith("DFF")):
                faults.append(f"{inst}/{pin} is on {net}, not on its tie")
    for inst, (_gate, _cell, master, pins) in used.items():
        if masters.get(inst) != master:
            faults.append(f"used spare {inst} is {masters.get(inst, 'not in the DEF')}, the mapping gives {master}")
        for pin in pins:
            if (inst, pin) not in seen:
                faults.append(f"used spare {inst}/{pin} is on no net, the mapping gives {pins[pin]}")
    for name, cells in clusters.items():
        if expected is not None and len(cells) != expected:
            faults.append(f"{name} has {len(cells)} cells, the hook made {expected}")
        if name not in units:
            faults.append(f"{name} is not in {args.spares_txt}")

    rows = []
    for name in sorted(clusters):
        cells = clusters[name]
        xs = [x / dbu for _, _, x, _ in cells]
        ys = [y / dbu for _, _, _, y in cells]
        rows.append((name, f"{min(xs):.1f} to {max(xs):.1f}", f"{min(ys):.1f} to {max(ys):.1f}",
                     units.get(name, "?"), str(len(cells))))
    header = ("Cluster", "x (um)", "y (um)", "Unit of its bin", "Cells")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if args.rst:
        print("  ".join("=" * width for width in widths))
    print()
    total = sum(kinds.values())
    print(f"spare cells: {total} in {len(clusters)} clusters: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if args.used:
        print(f"used by the ECO: {len(used)}")
        for inst in sorted(used):
            gate, cell, master, pins = used[inst]
            wiring = ", ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            print(f"  {inst} {master} as {gate} ({cell}): {wiring}")
        left = Counter(re.sub(r"_\d+$", "", name.split("_", 2)[2]) for cells in clusters.values()
                       for name, _, _, _ in cells if name not in used)
        print(f"left: {sum(left.values())}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(left.items())))
    if faults:
        for fault in faults:
            print(f"spare_report: FAIL {fault}")
        return 1
    if args.used:
        print(f"spare_report: PASS, every cluster whole and placed, {len(used)} used spares wired as mapped, "
              "every other gate input on its cluster's tie")
        return 0
    print("spare_report: PASS, every cluster whole and placed, every gate input on its cluster's tie")
    return 0


if __name__ == "__main__":
    sys.exit(main())
