#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db


# Sign-off cuts the die into windows of 10 um or a little less, one grid
# cell each, and writes each window's shapes with a margin round it. The
# supply straps of M7 run north to south and those of M6 east to west over
# the whole die, macros included, so the window's columns are those of its M7
# shapes and its rows those of its M6 shapes. Front-end layers are no guide:
# over a macro they lie only in a sliver at its edge.
WINDOW_UM = 10.0
COLUMN_LAYER = (70, 0)
ROW_LAYER = (60, 0)


def window_grid(die_width, die_height):
    return math.ceil(die_width / WINDOW_UM), math.ceil(die_height / WINDOW_UM)


def window_of(x, y, die_width, die_height):
    columns, rows = window_grid(die_width, die_height)
    column = min(columns - 1, max(0, int(x / (die_width / columns))))
    row = min(rows - 1, max(0, int(y / (die_height / rows))))
    return column, row


def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    extents = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        if key in (COLUMN_LAYER, ROW_LAYER):
            box = db.Box()
            for shape in top.shapes(layer).each():
                box += shape.bbox()
            if not box.empty():
                extents[key] = box.to_dtype(layout.dbu)
    if set(extents) != {COLUMN_LAYER, ROW_LAYER}:
        raise ValueError(f"{path} has no shapes on M7 or M6 in its top cell")
    middle_x = extents[COLUMN_LAYER].center().x
    middle_y = extents[ROW_LAYER].center().y
    return window_of(middle_x, middle_y, die.width(), die.height()), (die.width(), die.height())


def run_windows(run):
    windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not windows:
        raise ValueError(f"{run} has no drc windows")
    places = set()
    die = None
    for window in windows:
        place, die = window_place(window)
        places.add(place)
    if len(places) != len(windows):
        raise ValueError(f"{run}: {len(windows)} windows but {len(places)} places")
    return places, die


def read_markers(path):
    markers = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed marker line: {line.strip()}")
            markers.add((words[0], *(float(word) for word in words[1:])))
    return markers


def main():
    parser = argparse.ArgumentParser(description="DRC windows and markers over several sign-off drc runs")
    parser.add_argument("runs", nargs="+", help="a sign-off output folder with drc/window*.gds and drc/violations.txt")
    parser.add_argument("--total", type=int, required=True, help="windows of the die, as sign-off states")
    arguments = parser.parse_args()

    covered = set()
    all_markers = set()
    by_run = {}
    die = None
    for run in arguments.runs:
        violations = os.path.join(run, "drc", "violations.txt")
        if not os.path.isfile(violations):
            print(f"drc_windows: FAIL {run} has no violations.txt")
            return 1
        try:
            places, die = run_windows(run)
        except ValueError as error:
            print(f"drc_windows: FAIL {error}")
            return 1
        markers = read_markers(violations)
        new = len(places - covered)
        covered |= places
        all_markers |= markers
        by_run[run] = collections.Counter(marker[0] for marker in markers)
        print(f"drc_windows: {run}: {len(places)} windows, {new} not run before, "
              f"{len(covered)} of {arguments.total} so far, {len(markers)} markers")

    rules = sorted(set(rule for counts in by_run.values() for rule in counts))
    union = collections.Counter(marker[0] for marker in all_markers)
    print("drc_windows: markers by rule, each run and all of them (the same marker once)")
    for rule in rules:
        print(f"  {rule:14s} " + " ".join(f"{by_run[run][rule]:7d}" for run in arguments.runs) + f"  {union[rule]:7d}")
    columns, rows = window_grid(*die)
    if columns * rows != arguments.total:
        print(f"drc_windows: FAIL a die of {die[0]:.3f} x {die[1]:.3f} um has {columns * rows} windows, not {arguments.total}")
        return 1
    print(f"drc_windows: {len(covered)} of {arguments.total} windows run "
          f"({100 * len(covered) / arguments.total:.0f}%), {len(all_markers)} distinct markers in {len(rules)} rules")
    print("drc_windows: windows by column (west to east) and row (north at the top), x run, . not run")
    for row in reversed(range(rows)):
        print(f"  {row:2d} " + "".join("x" if (column, row) in covered else "." for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
