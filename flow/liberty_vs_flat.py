import argparse
import bisect
import fnmatch
import re
import sys

# PORT GROUPS
# Every signal port but the clock falls in exactly one.
GROUPS = [
    ("re_* inputs", "input", ["re_*"]),
    ("re_ready", "output", ["re_ready"]),
    ("pt_in_*", "input", ["pt_in_*"]),
    ("pt_out_*", "output", ["pt_out_*"]),
    ("res_ready", "input", ["res_ready"]),
    ("res_valid, res_data", "output", ["res_valid", "res_data*"]),
    ("rst_n, aclken, scan_*, test_mode", None, ["rst_n", "aclken", "scan_*", "test_mode"]),
    ("s_axi_* inputs", "input", ["s_axi_*"]),
    ("s_axi_* outputs, irq", "output", ["s_axi_*", "irq"]),
]
KINDS = {"setup": max, "hold": max, "late": max, "early": min}
LABELS = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}


class LibertyError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"unreadable text at {text[position:position + 40]!r}")
        word = match.group(0)
        position = match.end()
        if not word.isspace() and word != "\\\n":
            found.append(word[1:-1] if word.startswith('"') else word)
    return found


def parse_group(words, at):
    """(group, next index) for the body that starts after '{' at words[at]."""
    group = {"attributes": {}, "complex": {}, "groups": []}
    while at < len(words):
        name = words[at]
        if name == "}":
            return group, at + 1
        if words[at + 1] == ":":
            end = words.index(";", at)
            group["attributes"][name] = " ".join(words[at + 2:end])
            at = end + 1
        elif words[at + 1] == "(":
            end = words.index(")", at)
            arguments = [word for word in words[at + 2:end] if word != ","]
            if words[end + 1] == "{":
                child, at = parse_group(words, end + 2)
                child.update(kind=name, arguments=arguments)
                group["groups"].append(child)
            elif words[end + 1] == ";":
                group["complex"].setdefault(name, []).append(arguments)
                at = end + 2
            else:
                group["complex"].setdefault(name, []).append(arguments)
                at = end + 1
        else:
            raise LibertyError(f"unexpected {name!r} before {' '.join(words[at + 1:at + 6])}")
    raise LibertyError("file ends inside a group")


def numbers(argument):
    return [float(value) for value in argument.replace(",", " ").split()]


def interpolate(indices, values, point):
    """Table value at point, linear between entries and extrapolated past the ends."""
    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return low, low + 1, (value - axis[low]) / (axis[low + 1] - axis[low])

    if not indices:
        return values[0][0]
    first, second, share = locate(indices[0], point[0])
    if len(indices) == 1:
        row = values[0]
        return row[first] + (row[second] - row[first]) * share
    low, high, across = locate(indices[1], point[1])
    edge = [values[row][low] + (values[row][high] - values[row][low]) * across for row in (first, second)]
    return edge[0] + (edge[1] - edge[0]) * share


def read_liberty(path, load):
    """{port: (direction, {kind: (value, arc)})} of the model, at zero slew and the given external load."""
    words = tokens(open(path).read())
    if len(words) < 4 or words[0] != "library" or words[4] != "{":
        raise LibertyError("no library group")
    library, _ = parse_group(words, 5)
    templates = {}
    for group in library["groups"]:
        if group["kind"] == "lu_table_template":
            variables = [group["attributes"].get(f"variable_{axis}") for axis in (1, 2)]
            indices = [numbers(group["complex"][f"index_{axis}"][0][0]) for axis in (1, 2)
                       if f"index_{axis}" in group["complex"]]
            templates[group["arguments"][0]] = ([variable for variable in variables if variable], indices)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, not one")

    def pins(group, direction=None):
        for child in group["groups"]:
            if child["kind"] == "pin":
                yield child, child["attributes"].get("direction", direction)
            elif child["kind"] == "bus":
                yield from pins(child, child["attributes"].get("direction", direction))

    ports = {}
    for pin, direction in pins(cells[0]):
        name = pin["arguments"][0]
        capacitance = float(pin["attributes"].get("capacitance", 0))
        figures = {}
        for arc in pin["groups"]:
            if arc["kind"] != "timing":
                continue
            kind = arc["attributes"].get("timing_type", "combinational")
            if kind.startswith(("setup_", "recovery_")):
                kind, tables = "setup", ("rise_constraint", "fall_constraint")
            elif kind.startswith(("hold_", "removal_")):
                kind, tables = "hold", ("rise_constraint", "fall_constraint")
            elif kind in ("rising_edge", "falling_edge"):
                # Early times stand in the groups with an sdf_cond.
                kind = "early" if "sdf_cond" in arc["attributes"] else "late"
                tables = ("cell_rise", "cell_fall")
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise LibertyError(f"{name}: arc type {kind} is not compared")
            related = arc["attributes"].get("related_pin", "")
            for table in arc["groups"]:
                if table["kind"] not in tables:
                    continue
                template = table["arguments"][0]
                if template == "scalar":
                    variables, indices = [], []
                elif template in templates:
                    variables, indices = templates[template]
                else:
                    raise LibertyError(f"{name}: unknown template {template}")
                indices = [numbers(table["complex"][f"index_{axis}"][0][0]) if f"index_{axis}" in table["complex"]
                           else indices[axis - 1] for axis in range(1, len(variables) + 1)]
                values = [numbers(row) for row in table["complex"]["values"][0]]
                point = [capacitance + load if variable == "total_output_net_capacitance" else 0.0
                         for variable in variables]
                value = interpolate(indices, values, point)
                if kind not in figures or KINDS[kind](value, figures[kind][0]) == value:
                    figures[kind] = (value, f"{related} {table['kind']}")
        ports[name] = (direction, figures)
    if not ports:
        raise LibertyError("no pins")
    return ports


# SDC
def derates_and_load(path):
    text = open(path).read()
    derates = {side: float(value) for side, value in
               re.findall(r"^set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$", text, re.M)}
    loads = re.findall(r"^set_load\s+([\d.]+)\s+\[all_outputs\]\s*$", text, re.M)
    if set(derates) != {"early", "late"} or len(loads) != 1:
        raise LibertyError(f"{path}: no single design-wide cell derate and output load")
    return derates, float(loads[0])


def group_of(name, direction):
    found = [label for label, side, patterns in GROUPS
             if side in (None, direction) and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", help="the SDC of the models")
    parser.add_argument("corners", nargs="+", help="CORNER=LIBERTY=FLAT_FIGURES")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    try:
        derates, load = derates_and_load(args.sdc)
    except LibertyError as error:
        sys.exit(f"liberty_vs_flat: {error}")

    lines = ["# generated by flow/liberty_vs_flat.py from the views' Liberty and flat timing of the views' netlist and SPEF",
             f"# ps, zero slew at the clock and input ports, {load:g} fF on every output, derates of {args.sdc.split('/')[-1]}",
             f"# (clock to output from the Liberty times {derates['late']:g} late and {derates['early']:g} early, "
             "as the integrating level derates the model's arcs)",
             "# difference: flat minus Liberty, of the worst arcs and the largest of any one port", ""]
    failed = []
    largest = (0.0, "")
    for item in args.corners:
        corner, liberty, flat = item.split("=")
        try:
            model = read_liberty(liberty, load)
        except (LibertyError, ValueError, IndexError, KeyError) as error:
            sys.exit(f"liberty_vs_flat: {liberty}: cannot parse: {error}")

        timed = {}
        text = open(flat).read().split("\n")
        if "# end" not in text:
            sys.exit(f"liberty_vs_flat: {flat} is cut short")
        for number, line in enumerate(text, 1):
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in KINDS:
                sys.exit(f"liberty_vs_flat: {flat} line {number} not understood: {line.strip()}")
            port, kind, value = fields[0], fields[1], float(fields[2])
            ports = timed.setdefault(port, {})
            if kind not in ports or KINDS[kind](value, ports[kind][0]) == value:
                ports[kind] = (value, fields[3])

        members = {label: [] for label, _, _ in GROUPS}
        for port, (direction, _) in model.items():
            if port == args.clock:
                continue
            label = group_of(port, direction)
            if label is None:
                failed.append(f"{corner}: {port} ({direction}) is in no single port group")
                continue
            members[label].append(port)
        strays = sorted(set(timed) - set(model))
        if strays:
            failed.append(f"{corner}: flat timing has ports that the model lacks: {strays[:5]}")

        lines.append(f"{corner}")
        lines.append(f"  {'group':34s} {'arc':22s} {'ports':>7s} {'Liberty':>8s} {'flat':>8s} {'diff':>6s} "
                     f"{'largest':>7s}  worst flat port / largest difference port")
        for label, _, _ in GROUPS:
            ports = members[label]
            kinds = [kind for kind in KINDS if any(kind in model[port][1] or kind in timed.get(port, {}) for port in ports)]
            if not kinds:
                failed.append(f"{corner}: no arcs for {label}")
                lines.append(f"  {label:34s} no arcs")
                continue
            for kind in kinds:
                worst = KINDS[kind]
                pairs = []
                alone = {"Liberty": [], "flat timing": []}
                for port in ports:
                    in_model = model[port][1].get(kind)
                    in_flat = timed.get(port, {}).get(kind)
                    if (in_model is None) != (in_flat is None):
                        alone["Liberty" if in_flat is None else "flat timing"].append(port)
                        continue
                    if in_model is None:
                        continue
                    value = in_model[0]
                    if kind in ("late", "early"):
                        value *= derates[kind]
                    pairs.append((port, value, in_flat[0]))
                for side, names in alone.items():
                    if names:
                        failed.append(f"{corner}: {len(names)} ports of {label} have a {LABELS[kind]} arc "
                                      f"only in the {side}: {' '.join(names[:4])}")
                if not pairs:
                    failed.append(f"{corner}: {label} has no {LABELS[kind]} arc that both sides time")
                    continue
                liberty_worst = worst(value for _, value, _ in pairs)
                flat_port, _, flat_worst = worst(pairs, key=lambda pair: pair[2])
                spread_port, spread_model, spread_flat = max(pairs, key=lambda pair: abs(pair[2] - pair[1]))
                spread = spread_flat - spread_model
                if abs(spread) > abs(largest[0]):
                    largest = (spread, f"{corner} {LABELS[kind]} of {spread_port}")
                lines.append(f"  {label:34s} {LABELS[kind]:22s} {f'{len(pairs)}/{len(ports)}':>7s} {liberty_worst:8.1f} {flat_worst:8.1f} "
                             f"{flat_worst - liberty_worst:6.1f} {spread:7.1f}  {flat_port} / {spread_port}")
        lines.append("")

    lines.append(f"largest difference: {largest[0]:.1f} ps, {largest[1]}")
    for line in failed:
        lines.append(f"liberty_vs_flat: {line}")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
