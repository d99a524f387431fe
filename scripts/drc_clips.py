#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drc_rules import item_box, macro_boxes, macro_share, top_places  # noqa: E402
from drc_windows import read_markers, run_windows, window_grid  # noqa: E402


# The flow's deck runs on a clip of each window that sign-off's seeded runs
# never drew, with a margin round it. A marker counts when its middle lies in
# the window itself, because the clip's cut edges make markers in the margin.
def run_deck(deck, clip, report, log):
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-zz", "-rd", f"in_gds={clip}", "-rd", f"report_file={report}", "-r", deck],
                                stdout=handle, stderr=subprocess.STDOUT, cwd=os.path.dirname(clip))
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on the windows that sign-off did not run")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off drc folders")
    parser.add_argument("--out", required=True, help="folder for the clips and their reports")
    parser.add_argument("--margin", type=float, default=1.0, help="um round each window")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--def", dest="def_path", required=True, help="the layout's DEF, for the macros' places")
    parser.add_argument("--lef", nargs="+", required=True, help="the macros' LEF, for their sizes")
    parser.add_argument("--wide", nargs="*", default=[],
                        help="RULE=MARGIN: a rule with a wider reach, run again with that margin where it marked")
    parser.add_argument("--windows", nargs="*", help="column,row of the windows to run, of those not run at sign-off")
    arguments = parser.parse_args()

    # WINDOWS NOT RUN
    covered = set()
    signoff_rules = set()
    try:
        for run in arguments.runs:
            places, _ = run_windows(run)
            covered |= places
            signoff_rules |= {marker[0] for marker in read_markers(os.path.join(run, "drc", "violations.txt"))}
        layout = db.Layout()
        layout.read(arguments.gds)
        macros, cells = macro_boxes(arguments.def_path, arguments.lef)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc_clips: FAIL {error}")
        return 1
    top = layout.top_cell()
    die = top.dbbox()
    columns, rows = window_grid(die.width(), die.height())
    width, height = die.width() / columns, die.height() / rows
    missing = sorted({(column, row) for column in range(columns) for row in range(rows)} - covered,
                     key=lambda place: (place[1], place[0]))
    if arguments.windows:
        chosen = [tuple(int(number) for number in text.split(",")) for text in arguments.windows]
        if any(place not in missing for place in chosen):
            print(f"drc_clips: FAIL a chosen window was run at sign-off or lies off the die: {arguments.windows}")
            return 1
        missing = chosen
    if not missing:
        print("drc_clips: sign-off's runs cover every window")
        return 0

    def run_windows_at(places, margin, folder):
        os.makedirs(folder, exist_ok=True)
        jobs = {}
        for column, row in places:
            window = db.DBox(column * width, row * height, (column + 1) * width, (row + 1) * height)
            clip_index = layout.clip(top.cell_index(), window.enlarged(margin, margin))
            layout.cell(clip_index).name = top.name
            name = f"window_{column}_{row}"
            path = os.path.join(folder, name + ".gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clip_index)
            layout.write(path, options)
            layout.delete_cell(clip_index)
            jobs[(column, row)] = (window, path, os.path.join(folder, name + ".lyrdb"), os.path.join(folder, name + ".log"))
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            codes = dict(zip(jobs, pool.map(lambda job: run_deck(arguments.deck, *job[1:]), jobs.values())))
        failed = [place for place, code in codes.items() if code != 0]
        if failed:
            raise RuntimeError(f"the deck exited with an error on {len(failed)} windows, first {failed[0]}")
        counts = {}
        for place, (window, _, report, _) in jobs.items():
            database = rdb.ReportDatabase("")
            database.load(report)
            names = {category.rdb_id(): category.name().strip() or category.description.split(":")[0].strip()
                     for category in database.each_category()}
            counts[place] = collections.Counter()
            for item in database.each_item():
                for box in top_places(database, database.cell_by_id(item.cell_id()), item_box(item), top.name):
                    if window.contains(box.center()):
                        counts[place][names[item.category_id()]] += 1
        return jobs, counts

    # DECK ON CLIPS
    # A rule listed with --wide reaches further than the margin, so a clip
    # cuts its context: where it marks, the window runs again with its margin
    # and that rule's count comes from the wider clip.
    try:
        wide = {text.split("=")[0]: float(text.split("=")[1]) for text in arguments.wide}
        jobs, by_window = run_windows_at(missing, arguments.margin, os.path.join(arguments.out, "clips"))
        for rule, margin in wide.items():
            again = [place for place, counts in by_window.items() if counts[rule]]
            if not again:
                continue
            _, wider = run_windows_at(again, margin, os.path.join(arguments.out, f"wide_{rule}"))
            print(f"drc_clips: {rule} marked {len(again)} windows at {arguments.margin} um and "
                  f"{sum(1 for place in again if wider[place][rule])} of them at {margin} um")
            for place in again:
                by_window[place][rule] = wider[place][rule]
    except (RuntimeError, ValueError, IndexError) as error:
        print(f"drc_clips: FAIL {error}")
        return 1
    by_rule = collections.Counter()
    for counts in by_window.values():
        by_rule += counts

    unseen = sorted(rule for rule in by_rule if rule not in signoff_rules)
    print(f"drc_clips: the deck ran on {len(jobs)} windows that sign-off's {len(arguments.runs)} runs never drew, "
          f"each with a {arguments.margin} um margin")
    print(f"  {'rule':16s} {'markers':>8s}  sign-off")
    for rule in sorted(by_rule):
        print(f"  {rule:16s} {by_rule[rule]:8d}  {'unjudged there' if rule in signoff_rules else 'NOT SEEN'}")
    print("drc_clips: each window, column,row (x um, y um), its macro share and logic cells (no taps, fill or "
          "decaps): markers by rule")
    for place, counts in by_window.items():
        window = jobs[place][0]
        logic = sum(1 for x, y in cells if window.contains(db.DPoint(x, y)))
        text = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()) if count) or "none"
        print(f"  {place[0]},{place[1]} ({window.left:.1f}, {window.bottom:.1f}), "
              f"{macro_share(window, macros):.0%}, {logic}: {text}")
    if unseen:
        print(f"drc_clips: FAIL markers in rules that no sign-off run showed: {' '.join(unseen)}")
        return 1
    print("drc_clips: PASS every marker lies in a rule whose markers sign-off left unjudged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
