#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = "# BEGIN POWER SOURCES (flow/power_sources.py)"
END = "# END POWER SOURCES"
NETS = ("VDD", "VSS")


def read_straps(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            straps[net].append((layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    return units, die, straps


# The mesh is fed where its straps meet the die edge: M9 at the north and south
# edges, M8 at the west and east edges, half a strap width inside the die.
def feed_points(units, die, straps):
    die_x0, die_y0, die_x1, die_y1 = die
    points = {}
    for net, shapes in straps.items():
        found = []
        for layer, width, x0, y0, x1, y1 in shapes:
            inset = width // 2
            if layer == "M9" and x0 == x1:
                if min(y0, y1) <= die_y0:
                    found.append((layer, x0, die_y0 + inset))
                if max(y0, y1) >= die_y1:
                    found.append((layer, x0, die_y1 - inset))
            elif layer == "M8" and y0 == y1:
                if min(x0, x1) <= die_x0:
                    found.append((layer, die_x0 + inset, y0))
                if max(x0, x1) >= die_x1:
                    found.append((layer, die_x1 - inset, y0))
        if not found:
            sys.exit(f"power_sources: no M8 or M9 strap of {net} reaches the die edge")
        points[net] = sorted(set(found))
    return {net: [(layer, x / units, y / units) for layer, x, y in found] for net, found in points.items()}


def render(points):
    lines = [BEGIN]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        for layer, x, y in points[net]:
            lines.append(f'  ["{layer}", {x:.3f}, {y:.3f}],')
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(
        description="Replaces the [power] feed points of the sign-off configuration from a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("config", help="the sign-off configuration to update")
    arguments = parser.parse_args()

    block = render(feed_points(*read_straps(arguments.def_file)))
    with open(arguments.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"power_sources: no marker block in {arguments.config}")
    with open(arguments.config, "w") as handle:
        handle.write(pattern.sub(lambda _: block, text))
    print(f"power_sources: {arguments.config} updated from {arguments.def_file}")


if __name__ == "__main__":
    main()
