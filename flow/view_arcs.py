import argparse
import re
import sys


# First entry of each late table (no clock slew, least load). The models keep
# early times in the groups that carry an sdf_cond.
def worst_clock_to_output(path):
    text = open(path).read()
    worst = 0.0
    for group in re.split(r"\btiming\(\)", text)[1:]:
        group = group.split("timing()")[0]
        if "timing_type : rising_edge;" not in group or "sdf_cond" in group:
            continue
        for value in re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*values\("([-0-9.e]+)', group):
            worst = max(worst, float(value))
    return worst


parser = argparse.ArgumentParser()
parser.add_argument("arcs", help="lines of the one-cell timing runs")
parser.add_argument("models", nargs="+", help="CORNER=FILE, slowest first")
args = parser.parse_args()

rows = {}
for line in open(args.arcs):
    fields = line.split()
    rows[fields[0]] = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}
for item in args.models:
    corner, path = item.split("=", 1)
    if corner not in rows:
        sys.exit(f"views: no arcs of {corner}")
    rows[corner]["clk_to_output_worst"] = worst_clock_to_output(path)

corners = [item.split("=", 1)[0] for item in args.models]
keys = list(rows[corners[0]])
print("figure_ps " + " ".join(corners))
for key in keys:
    print(key + " " + " ".join(f"{rows[corner][key]:.1f}" for corner in corners))

failed = False
for slower, faster in zip(corners, corners[1:]):
    for key in ("clk_to_res_valid_min", "clk_to_res_valid_max", "clk_to_output_worst"):
        if not rows[faster][key] < rows[slower][key]:
            print(f"views: {key} at {faster} is not below {slower}")
            failed = True
sys.exit(1 if failed else 0)
