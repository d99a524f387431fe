#!/usr/bin/env python3
import argparse
import re
import sys

STAGE = re.compile(r"^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+ [\^v] (\S+) \((\S+)\)$")


# One path of a full_clock_expanded report: start, end, slack, and the cells
# of its data path after the startpoint's own output.
def read_paths(path):
    with open(path) as handle:
        blocks = ("\n" + handle.read()).split("\nStartpoint: ")
    paths = []
    for block in blocks[1:]:
        lines = ("Startpoint: " + block).splitlines()
        start = lines[0].split()[1]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split()[2] for line in lines if line.startswith("Path Group: ")), None)
        slack = next((float(line.split()[0]) for line in lines if line.strip().endswith(("slack (MET)", "slack (VIOLATED)"))), None)
        arrival = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if None in (end, group, slack, arrival):
            raise ValueError(f"{path}: a path from {start} has no endpoint, group, slack or arrival")
        stages = [STAGE.match(line) for line in lines[:arrival]]
        launch = max((index for index, match in enumerate(stages) if match and match.group(1).split("/")[0] == start
                      or match and match.group(1) == start), default=None)
        if launch is None:
            raise ValueError(f"{path}: the path from {start} has no stage at its startpoint")
        cells = [match.group(2) for match in stages[launch + 1:] if match]
        buffers = sum(1 for cell in cells if re.match(r"(BUF|HB)", cell))
        paths.append({"start": start, "end": end, "group": group, "slack_ps": slack * 1000,
                      "depth": len(cells), "buffers": buffers})
    if not paths:
        raise ValueError(f"{path} holds no path")
    return paths


def main():
    parser = argparse.ArgumentParser(description="the worst paths of sign-off timing reports")
    parser.add_argument("reports", nargs="+", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()
    for report in arguments.reports:
        try:
            paths = sorted(read_paths(report), key=lambda path: path["slack_ps"])
        except (OSError, ValueError) as error:
            print(f"worst_paths: FAIL {error}")
            return 1
        print(f"worst_paths: {report}: {len(paths)} paths read, the worst {arguments.count}")
        for path in paths[:arguments.count]:
            print(f"  {path['slack_ps']:7.1f} ps  {path['group']:8s} depth {path['depth']:2d} "
                  f"({path['buffers']} buffers)  {path['start']} -> {path['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
