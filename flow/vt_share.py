#!/usr/bin/env python3
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
SLVT_LIMIT = 0.25

counts = {}
areas = {}
# A cell report of synthesis, or a netlist (no areas)
with open(sys.argv[1]) as source:
    for line in source:
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)_ASAP7_75t_(SL|L|R)\s*$", line)
        if match:
            count, area, flavour = int(match.group(1)), float(match.group(2)), match.group(4)
        else:
            match = re.match(r"\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", line)
            if not match or match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            count, area, flavour = 1, 0.0, match.group(2)
        flavour = FLAVOURS[flavour]
        counts[flavour] = counts.get(flavour, 0) + count
        areas[flavour] = areas.get(flavour, 0.0) + area

total = sum(counts.values())
if not total:
    sys.exit("vt_share: no kit cells in " + sys.argv[1])
for flavour in sorted(counts):
    area = f"  {areas[flavour]:10.1f} um2" if areas[flavour] else ""
    print(f"{flavour:5s} {counts[flavour]:7d} cells {100.0 * counts[flavour] / total:5.1f}%{area}")
share = counts.get("SLVT", 0) / total
if share > SLVT_LIMIT:
    sys.exit(f"vt_share: SLVT is {100 * share:.1f}% of cells, above {100 * SLVT_LIMIT:.0f}%")
