#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_windows import read_markers, run_windows, window_grid, window_of  # noqa: E402


# MARKER PLACES
# The flow's deck runs in deep mode, so a marker may lie in a subcell. It is
# placed in the top cell through every reference that the report gives.
def top_places(database, cell, box, top_name, depth=0):
    if cell.name() == top_name:
        return [box]
    if depth > 20:
        raise ValueError(f"cell {cell.name()} is nested too deep")
    places = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(reference.parent_cell_id)
        places += top_places(database, parent, box.transformed(reference.trans), top_name, depth + 1)
    if not places:
        raise ValueError(f"cell {cell.name()} has no reference up to {top_name}")
    return places


def item_box(item):
    box = db.DBox()
    for value in item.each_value():
        if value.is_polygon():
            box += value.polygon().bbox()
        elif value.is_edge_pair():
            box += value.edge_pair().bbox()
        elif value.is_edge():
            box += value.edge().bbox()
        elif value.is_box():
            box += value.box()
        elif value.is_path():
            box += value.path().bbox()
    if box.empty():
        raise ValueError(f"marker {item.rdb_id()} has no shape")
    return box


# MACRO SHARE OF A WINDOW
def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    boxes = []
    cells = []
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) not in ("N", "FN", "S", "FS"):
                    raise ValueError(f"{match.group(1)} is turned ({match.group(5)})")
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                boxes.append(db.DBox(x, y, x + width, y + height))
            elif match and not re.match(r"(DECAP|FILLER|TAPCELL)", match.group(2)):
                cells.append((int(match.group(3)) / units, int(match.group(4)) / units))
    if not boxes:
        raise ValueError(f"{def_path} places none of {' '.join(sorted(sizes))}")
    return boxes, cells


def macro_share(window_box, boxes):
    region = db.Region([box.to_itype(0.001) for box in boxes])
    cut = region & db.Region(window_box.to_itype(0.001))
    return cut.area() * 1e-6 / window_box.area()


def main():
    parser = argparse.ArgumentParser(description="markers of a whole-die DRC run by rule and by sign-off window")
    parser.add_argument("report", help="the deck's report database of the whole GDS")
    parser.add_argument("--gds", required=True, help="the GDS that the deck read, for the die")
    parser.add_argument("--runs", nargs="+", required=True,
                        help="sign-off drc folders: their windows, and the rules of their unjudged markers")
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the macros' places")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF, for their sizes")
    arguments = parser.parse_args()

    try:
        layout = db.Layout()
        layout.read(arguments.gds)
        top = layout.top_cell()
        die = top.dbbox()
        database = rdb.ReportDatabase("")
        database.load(arguments.report)
        macros, cells = macro_boxes(arguments.def_path, arguments.lef)
    except Exception as error:
        print(f"drc_rules: FAIL {error}")
        return 1
    if database.top_cell_name != top.name:
        print(f"drc_rules: FAIL the report's top cell is {database.top_cell_name!r}, the GDS's {top.name!r}")
        return 1

    # SIGN-OFF WINDOWS AND RULES
    covered = set()
    signoff_rules = set()
    for run in arguments.runs:
        violations = os.path.join(run, "drc", "violations.txt")
        if not os.path.isfile(violations):
            print(f"drc_rules: FAIL {run} has no violations.txt")
            return 1
        try:
            places, _ = run_windows(run)
        except ValueError as error:
            print(f"drc_rules: FAIL {error}")
            return 1
        covered |= places
        signoff_rules |= {marker[0] for marker in read_markers(violations)}
    columns, rows = window_grid(die.width(), die.height())
    missing = {(column, row) for column in range(columns) for row in range(rows)} - covered

    # MARKERS BY RULE
    # The deck outputs M1.S.2 with a blank name, so a blank name is taken
    # from the description's first word.
    rule_names = {}
    for category in database.each_category():
        name = category.name().strip() or category.description.split(":")[0].strip()
        if not name:
            print(f"drc_rules: FAIL category {category.rdb_id()} has no name or description")
            return 1
        rule_names[category.rdb_id()] = name
    inside = collections.Counter()
    outside = collections.Counter()
    by_window = collections.defaultdict(collections.Counter)
    try:
        for item in database.each_item():
            rule = rule_names[item.category_id()]
            box = item_box(item)
            for place in top_places(database, database.cell_by_id(item.cell_id()), box, top.name):
                center = place.center()
                window = window_of(center.x, center.y, die.width(), die.height())
                by_window[window][rule] += 1
                if window in covered:
                    inside[rule] += 1
                else:
                    outside[rule] += 1
    except (ValueError, KeyError) as error:
        print(f"drc_rules: FAIL {error}")
        return 1

    rules = sorted(set(inside) | set(outside))
    unseen = [rule for rule in rules if rule not in signoff_rules]
    print(f"drc_rules: {arguments.report}: {sum(inside.values()) + sum(outside.values())} markers in {len(rules)} rules, "
          f"die {die.width():.3f} x {die.height():.3f} um in {columns * rows} windows")
    print(f"drc_rules: sign-off's runs: {len(arguments.runs)}, {len(covered)} windows, "
          f"{len(signoff_rules)} rules with unjudged markers")
    print(f"  {'rule':16s} {'whole die':>10s} {'run windows':>12s} {'other windows':>14s}  sign-off")
    for rule in rules:
        seen = "unjudged there" if rule in signoff_rules else "NOT SEEN"
        print(f"  {rule:16s} {inside[rule] + outside[rule]:10d} {inside[rule]:12d} {outside[rule]:14d}  {seen}")
    def window_box(window):
        width, height = die.width() / columns, die.height() / rows
        return db.DBox(window[0] * width, window[1] * height, (window[0] + 1) * width, (window[1] + 1) * height)

    shares = {(column, row): macro_share(window_box((column, row)), macros)
              for column in range(columns) for row in range(rows)}
    logic = collections.Counter(window_of(x, y, die.width(), die.height()) for x, y in cells)
    for name, group in (("run", covered), ("not run", missing)):
        values = sorted(shares[window] for window in group)
        counts = sorted(logic[window] for window in group)
        if values:
            print(f"drc_rules: windows {name}: {len(values)}, {sum(1 for value in values if value >= 0.5)} of them "
                  f"half under a macro or more; median macro share {values[len(values) // 2]:.0%}, "
                  f"median {counts[len(counts) // 2]} logic cells (no taps, fill or decaps)")
    print(f"drc_rules: {len(missing)} windows that sign-off did not run, column,row (x um, y um), "
          f"macro share, logic cells: markers by rule")
    for window in sorted(missing, key=lambda place: (place[1], place[0])):
        box = window_box(window)
        counts = ", ".join(f"{rule} {count}" for rule, count in sorted(by_window[window].items())) or "none"
        print(f"  {window[0]},{window[1]} ({box.left:.1f}, {box.bottom:.1f}), {shares[window]:.0%}, "
              f"{logic[window]}: {counts}")
    if unseen:
        print(f"drc_rules: FAIL markers in rules that no sign-off run showed: {' '.join(unseen)}")
        return 1
    print("drc_rules: PASS every marker lies in a rule whose markers sign-off left unjudged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
