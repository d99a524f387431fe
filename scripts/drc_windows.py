#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import statistics
import sys

import klayout.db as db


# A window's place is the median of its layers' extents, on a 2 um grid. The
# layers that run across the die (rails, straps) are cut to the window in one
# direction only, so the median, not the union, gives the window.
def window_place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        box = db.Box()
        for shape in top.shapes(layer).each():
            box += shape.bbox()
        if not box.empty():
            boxes.append(box.to_dtype(layout.dbu))
    if not boxes:
        raise ValueError(f"{path} has no shapes in its top cell")

    def snap(values):
        return round(statistics.median(values) / 2) * 2

    return (snap([b.left for b in boxes]), snap([b.bottom for b in boxes]),
            snap([b.right for b in boxes]), snap([b.top for b in boxes]))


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
    for run in arguments.runs:
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        violations = os.path.join(run, "drc", "violations.txt")
        if not windows or not os.path.isfile(violations):
            print(f"drc_windows: FAIL {run} has no drc windows or no violations.txt")
            return 1
        places = {window_place(window) for window in windows}
        if len(places) != len(windows):
            print(f"drc_windows: FAIL {run}: {len(windows)} windows but {len(places)} places")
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
    print(f"drc_windows: {len(covered)} of {arguments.total} windows run "
          f"({100 * len(covered) / arguments.total:.0f}%), {len(all_markers)} distinct markers in {len(rules)} rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())
