#!/usr/bin/env python3
"""Share of SLVT cells by unit in a placed DEF.

Synthesis names only the registers after their unit; logic, buffers and clock
cells have made-up names. Each cell is therefore given the unit of the nearest
register (by cell origin, within 20 um), and cells with no register that near
count as "(none near)". Units are the register's instance path without its own
name, cut after three levels, as in flow/slack_profile.tcl.

Usage: vt_by_unit.py DEF [--limit 0.25]
"""
import argparse
import math
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SKIP = ("TAPCELL", "FILLER", "DECAP", "fakeram")
REGISTER = ("SDFH", "DFFHQN", "DFFLQN", "ICG")
RADIUS_UM = 20.0


def unit_of(name):
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return "(top)"
    return ".".join(parts[:-1][:3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=0.25)
    args = parser.parse_args()

    dbu = None
    cells = []
    in_components = False
    with open(args.def_file) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    if master.startswith(SKIP):
                        continue
                    cells.append((name, master, int(x), int(y)))
    if not dbu or not cells:
        sys.exit(f"vt_by_unit: no placed cells or units in {args.def_file}")

    bucket = RADIUS_UM
    grid = {}
    for name, master, x, y in cells:
        if master.startswith(REGISTER) and "." in name:
            key = (int(x / dbu / bucket), int(y / dbu / bucket))
            grid.setdefault(key, []).append((x / dbu, y / dbu, unit_of(name)))

    table = {}
    for name, master, x, y in cells:
        flavour = "SLVT" if master.endswith("_ASAP7_75t_SL") else "other"
        ux, uy = x / dbu, y / dbu
        if master.startswith(REGISTER) and "." in name:
            unit = unit_of(name)
        else:
            best, unit = RADIUS_UM, "(none near)"
            kx, ky = int(ux / bucket), int(uy / bucket)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for rx, ry, runit in grid.get((kx + dx, ky + dy), ()):
                        distance = math.hypot(rx - ux, ry - uy)
                        if distance < best:
                            best, unit = distance, runit
        counts = table.setdefault(unit, [0, 0])
        counts[0] += 1
        counts[1] += flavour == "SLVT"

    total = sum(c[0] for c in table.values())
    slvt = sum(c[1] for c in table.values())
    print(f"{'unit':44s} {'cells':>7s} {'SLVT':>6s} {'share':>6s}")
    for unit, (count, fast) in sorted(table.items(), key=lambda item: -item[1][1] / item[1][0]):
        print(f"{unit:44s} {count:7d} {fast:6d} {100.0 * fast / count:5.1f}%")
    print(f"{'all':44s} {total:7d} {slvt:6d} {100.0 * slvt / total:5.1f}%")
    if slvt / total > args.limit:
        sys.exit(f"vt_by_unit: SLVT is {100.0 * slvt / total:.1f}% of cells, above {100 * args.limit:.0f}%")


if __name__ == "__main__":
    main()
