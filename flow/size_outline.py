#!/usr/bin/env python3
import argparse
import math
import re
import sys

TARGET_PLACED_CELLS = 50000
ENTRY_RANGE = range(8, 25)
UTILIZATION = 0.53
ASPECT = 1.6                  # width over height
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 4.32
PLACED_PER_SYNTH = 1.10       # taps, port and repair buffers, before a placed run tells

MACROS = {"fakeram7_256x32": 8, "fakeram_256x128": 2}


def read_report(path):
    cells = 0
    area = 0.0
    with open(path) as report:
        for line in report:
            match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if not match or match.group(3) == "cells":
                continue
            if match.group(3).startswith("fakeram"):
                continue
            cells += int(match.group(1))
            area += float(match.group(2))
    if not cells:
        sys.exit(f"size_outline: no cells in {path}")
    return cells, area


def macro_area(lef_dir):
    total = 0.0
    for name, count in MACROS.items():
        with open(f"{lef_dir}/{name}.lef") as lef:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
        total += count * float(size.group(1)) * float(size.group(2))
    return total


def count_netlist_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = re.findall(r"^\s*([A-Za-z]\w*)_ASAP7_75t_\w+\s+\S+\s*\(", text, re.M)
    return sum(1 for cell in cells if not cell.startswith(("TAPCELL", "FILLER", "DECAP")))


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(
        description="NUM_ENTRIES and the outline from synthesis runs at several NUM_ENTRIES "
                    "(ENTRIES=CELLS_REPORT). --placed ENTRIES=NETLIST takes the ratio of placed "
                    "to synthesized cells from a placed run in place of the estimate.")
    parser.add_argument("runs", nargs="+", help="ENTRIES=cells report")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--placed", help="ENTRIES=placed netlist")
    parser.add_argument("--entries", type=int,
                        help="size the outline for this NUM_ENTRIES (the frozen value) instead of the one nearest the target")
    args = parser.parse_args()

    runs = {}
    for run in args.runs:
        entries, path = run.split("=", 1)
        runs[int(entries)] = read_report(path)
    if len(runs) < 2:
        sys.exit("size_outline: give synthesis runs at two values of NUM_ENTRIES at least")

    ratio = PLACED_PER_SYNTH
    if args.placed:
        entries, path = args.placed.split("=", 1)
        if int(entries) in runs:
            ratio = count_netlist_cells(path) / runs[int(entries)][0]

    # Cells and area are taken as linear in NUM_ENTRIES between the runs
    points = sorted(runs)
    low, high = points[0], points[-1]
    cells_per_entry = (runs[high][0] - runs[low][0]) / (high - low)
    area_per_entry = (runs[high][1] - runs[low][1]) / (high - low)

    def estimate(entries):
        cells = runs[low][0] + cells_per_entry * (entries - low)
        area = runs[low][1] + area_per_entry * (entries - low)
        return cells, area

    print("entries  synth_cells  placed_cells  cell_area_um2")
    for entries in points:
        cells, area = runs[entries]
        print(f"{entries:7d}  {cells:11d}  {cells * ratio:12.0f}  {area:13.1f}")
    print(f"placed cells per synthesized cell: {ratio:.3f}")

    best = min(ENTRY_RANGE, key=lambda n: abs(estimate(n)[0] * ratio - TARGET_PLACED_CELLS))
    if args.entries is not None:
        print(f"nearest the target of {TARGET_PLACED_CELLS} placed cells: NUM_ENTRIES = {best}; "
              f"sized for NUM_ENTRIES = {args.entries} as given")
        best = args.entries
    cells, area = runs.get(best, estimate(best))
    macros = macro_area(args.lef_dir)
    core_area = (area + macros) / UTILIZATION
    # The outline is the die, the macro's outline that the integrator places:
    # the die is 1.6 times as wide as high, and the core keeps an equal margin
    # inside it. The die height solves (ASPECT * h - 2m) * (h - 2m) = core area,
    # the core height is snapped to the nearest whole row, the die width follows
    # from the die height, and the core width is snapped down to whole sites.
    margin = 2 * CORE_MARGIN
    b = ASPECT * margin + margin
    c = margin * margin - core_area
    die_height_exact = (b + math.sqrt(b * b - 4 * ASPECT * c)) / (2 * ASPECT)
    rows = round((die_height_exact - margin) / ROW_HEIGHT)
    core_height = rows * ROW_HEIGHT
    die_height = core_height + margin
    sites = math.floor((ASPECT * die_height - margin) / SITE_WIDTH + 1e-9)
    core_width = sites * SITE_WIDTH
    die_width = core_width + margin

    print(f"NUM_ENTRIES = {best} (about {cells * ratio:.0f} placed cells"
          f"{'' if best in runs else ', interpolated: synthesize at this value and run again'})")
    print(f"cell area {area:.1f} um2, macro area {macros:.1f} um2, core area at {100 * UTILIZATION:g}%: {core_area:.1f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um ({sites} sites, {rows} rows), "
          f"{core_width * core_height:.1f} um2, utilization {100 * (area + macros) / (core_width * core_height):.2f}%")
    print(f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2, "
          f"{die_width / die_height:.5f}:1")
    print(f"DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}")
    print(f"CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {CORE_MARGIN + core_width:.3f} {CORE_MARGIN + core_height:.3f}")

if __name__ == "__main__":
    main()
