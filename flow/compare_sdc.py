import argparse
import os
import re
import sys
from collections import Counter

REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
NUMBER = re.compile(r"(?<![\w.\[])-?\d+\.\d+(?![\w.])")
# Modes in which every port must have a timed path
EVERY_PORT_TIMED = {"shift"}


def constraints(path):
    """Constraint lines with numbers to 0.1 ps or fF and reference pins left out, and the pins by clock."""
    lines = Counter()
    pins = {}
    for line in open(path).read().split("\n"):
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        pin = REFERENCE.search(line)
        if pin:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line).group(1)
            pins.setdefault(clock, set()).add(pin.group(1))
            line = REFERENCE.sub("-reference_pin REGISTER", line)
        lines[NUMBER.sub(lambda match: f"{float(match.group(0)):.1f}", line)] += 1
    return lines, pins


def command_counts(lines):
    counts = Counter()
    for line, count in lines.items():
        counts[line.split()[0]] += count
    return " ".join(f"{name} {count}" for name, count in sorted(counts.items()))


def read_report(path):
    """{(source, clock): (pin, offset in ps, or 'none' or 'rising')} and the ports without a timed path."""
    text = open(path).read().split("\n")
    if "# end" not in text:
        sys.exit(f"compare_sdc: {path} is cut short")
    references = {}
    untimed = set()
    for line in text:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "reference" and len(words) == 5:
            value = words[4] if words[4] in ("none", "rising") else float(words[4])
            references[(words[1], words[2])] = (words[3], value)
        elif words[0] == "untimed" and len(words) == 2:
            untimed.add(words[1])
        else:
            sys.exit(f"compare_sdc: {path}: line not understood: {line}")
    return references, untimed


parser = argparse.ArgumentParser()
parser.add_argument("mode")
parser.add_argument("corners", nargs="+",
                    help="CORNER=COMMITTED=REPORT=HANDOFF=REPORT: each SDC as read and written back, and its report")
parser.add_argument("--limit", type=float, default=5.0, help="largest offset of a reference pin from the mean, ps")
args = parser.parse_args()

lines = [f"{args.mode}: the hand-off SDC against the committed {args.mode}.sdc, each read in OpenSTA as at sign-off"]
failed = []
for item in args.corners:
    corner, committed_path, committed_report, handoff_path, handoff_report = item.split("=")
    for path in (committed_path, committed_report, handoff_path, handoff_report):
        if not os.path.isfile(path):
            sys.exit(f"compare_sdc: {path} was not written")
    committed, _ = constraints(committed_path)
    handoff, _ = constraints(handoff_path)
    if item == args.corners[0]:
        lines.append(f"{args.mode}: hand-off constraints: {command_counts(handoff)}")

    only_handoff = handoff - committed
    only_committed = committed - handoff
    for line in list(only_handoff)[:5]:
        failed.append(f"{corner}: only in the hand-off file: {line}")
    for line in list(only_committed)[:5]:
        failed.append(f"{corner}: only in the committed file: {line}")
    if not only_handoff and not only_committed:
        lines.append(f"{args.mode} {corner}: clocks, uncertainty, derates, case analysis, drivers, loads and port delays agree")

    measured, untimed_theirs = read_report(committed_report)
    read_back, untimed_ours = read_report(handoff_report)
    clocks = sorted({clock for _, clock in measured} | {clock for _, clock in read_back})
    for clock in clocks:
        theirs = measured.get(("read", clock))
        ours = measured.get(("also", clock))
        back = read_back.get(("read", clock))
        if not theirs or not ours or not back:
            failed.append(f"{corner}: {clock} has a reference pin in only one file")
            continue
        if back[1] == "none" or ours[1] == "none":
            failed.append(f"{corner}: the {clock} reference pin {ours[0]} has no rising clock arrival")
            continue
        same = "the same pin" if ours[0] == theirs[0] else f"{theirs[0]} ({theirs[1]:+.2f} ps)"
        lines.append(f"{args.mode} {corner}: {clock} port delays count from {ours[0]}, {ours[1]:+.2f} ps from the "
                     f"mean arrival; sign-off takes {same}")
        if abs(ours[1]) > args.limit:
            failed.append(f"{corner}: the {clock} reference pin is {ours[1]:+.2f} ps from the mean, over {args.limit} ps")
    lost = sorted(untimed_ours - untimed_theirs)
    if lost:
        failed.append(f"{corner}: {len(lost)} ports timed with the committed file have no timed path with the hand-off "
                      f"file: {' '.join(lost[:5])}")
    if args.mode in EVERY_PORT_TIMED:
        for name, untimed in (("hand-off", untimed_ours), ("committed", untimed_theirs)):
            if untimed:
                failed.append(f"{corner}: {len(untimed)} ports have no timed path with the {name} file: "
                              f"{' '.join(sorted(untimed)[:5])}")
    examples = f" ({' '.join(sorted(untimed_ours)[:4])} ...)" if untimed_ours else ""
    lines.append(f"{args.mode} {corner}: ports without a timed path: {len(untimed_ours)} with the hand-off file"
                 f"{examples}, {len(untimed_theirs)} with the committed one")

for line in failed:
    lines.append(f"{args.mode}: differs: {line}")
print("\n".join(lines))
sys.exit(1 if failed else 0)
