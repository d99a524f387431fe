#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = "/opt/orfs/flow/platforms/asap7/lef"
LIMITS = os.path.join(ROOT, "signoff/grasse_prs.limits.toml")
TOLERANCE = 0.001

BUFFERS = ("BUF", "INV", "CKINV", "HB")
FLOPS = ("SDF", "DFF", "DHL", "DLL")
CLOCK_NAMES = ("clkbuf", "sram_clock_")
CLOCK_PINS = ("CLK", "clk")

RULES = """\
groups, first match wins:
  SRAM          cell fakeram*; Liberty part and the stated macro_mw apart
  clock gate    cell ICG*
  flop          cell SDF*, DFF*, DHL*, DLL*
  spare         instance spare*
  hold          instance hold*
  clock network buffer or inverter (BUF*, INV*, CKINV*, HB*) met walking back
                from a clock pin (CLK of flops and gates, clk of SRAMs)
                through buffers and inverters only, and any clkbuf* or
                sram_clock_* instance
  fill          cells with no signal pins (taps, fillers, decaps)
  logic         the rest, by unit

units:
  A cell named with a hierarchy (u_ifft.x) takes its first part, without
  an array index; flops and SRAMs with a flat name are top. A clock gate
  takes the unit of most flops it clocks. Any other cell takes the unit
  met first in its fanout: the nearest flops, SRAMs, clock gates and
  output ports (top) reached through logic and hold cells vote, one vote
  a connection, and a tie goes to the name first in order.

SRAM clock pin:
  toggles/s of clk times the Liberty clk energy (mean of rise and fall,
  which must not depend on slew); data pins are the rest of internal.
  Duty is the static probability of ce_in, clk rate the toggle rate of
  clk against its root port. Own buffers are the clock buffers in the
  single-load chain that ends at the SRAM. A clock gated ahead of them
  and opened only in enabled cycles would toggle at duty x the port
  rate, so it saves (clock pin + own buffers) x (1 - duty / clk rate).

clock gating:
  Each flop's CLK is walked back through buffers and inverters to a clock
  gate (then on from that gate's CLK) or to a port. Inferred gates
  (clockgate*) are shown as "gate".
"""


def fail(message):
    sys.exit(f"power_table: {message}")


def escape_free(name):
    return name[1:] if name.startswith("\\") else name


def unit_of(name):
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


# LIBRARY VIEWS
def read_directions(lef_dir):
    directions = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        fail(f"no LEF in {lef_dir}")
    for path in files:
        cell = pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    directions[cell] = {}
                elif words[0] == "PIN" and cell:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == cell:
                    cell = None
    return directions


def braced(text, start):
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    fail("unbalanced braces in a Liberty file")


def read_clock_energy(run, macros):
    script = os.path.join(run, "power/power.tcl")
    if not os.path.exists(script):
        fail(f"{script} is missing")
    energy = {}
    for path in re.findall(r'"([^"]+\.lib)"', open(script).read()):
        text = open(path).read()
        for cell in macros - set(energy):
            start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
            if not start:
                continue
            body = braced(text, start.end())
            pin = re.search(r"pin\s*\(\s*\"?clk\"?\s*\)", body)
            body = braced(body, pin.end()) if pin else ""
            values = []
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)", body, re.S)
                if not table:
                    fail(f"no {kind} on {cell}/clk in {path}")
                numbers = {float(value) for value in re.findall(r"[-\d.eE+]+", table.group(1))}
                if len(numbers) != 1:
                    fail(f"{cell}/clk {kind} depends on slew in {path}, so the clock pin share cannot be split off")
                values.append(numbers.pop())
            # The macro Liberty has a pF load unit and volts, so its energies are in pJ.
            energy[cell] = sum(values) / 2 * 1e-12
    missing = macros - set(energy)
    if missing:
        fail(f"no clk energy for {', '.join(sorted(missing))} in the Liberty of {script}")
    return energy


def read_stated(path):
    # Included files add up, as in sign-off: every file of the chain counts
    seen = set()
    merged = {}
    first = None
    while path and path not in seen:
        seen.add(path)
        data = tomllib.load(open(path, "rb"))
        stated = data.get("power", {}).get("macro_mw")
        if stated:
            first = first or path
            for cell, mw in stated.items():
                if cell in merged:
                    fail(f"power.macro_mw.{cell} is stated twice along {' and '.join(sorted(seen))}")
                merged[cell] = mw * 1e-3
        include = data.get("include")
        path = os.path.join(ROOT, include) if include else None
    if not merged:
        fail(f"no power.macro_mw in {' or '.join(sorted(seen))}")
    return merged, first


# RUN FILES
def read_instances(path):
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                powers = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if abs(sum(powers[:3]) - powers[3]) > 1e-6 * max(abs(powers[3]), 1e-9):
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            rows[fields[0]] = (fields[1], *powers)
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity'):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        self.cell = {}
        self.inputs = defaultdict(list)
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.out_ports = set()
        self.in_ports = set()
        vectors = {}
        text = open(path).read()
        module = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
        end = text.rfind("endmodule")
        if not module or end < 0:
            fail(f"{path}: no module")
        token = re.compile(r"\\\S+|[^\s,]+")
        connection = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*)\)")
        for statement in text[module.end():end].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                for name in token.findall(names):
                    name = escape_free(name)
                    bits = [name]
                    if msb is not None:
                        vectors[name] = (int(msb), int(lsb))
                        step = 1 if int(lsb) >= int(msb) else -1
                        bits = [f"{name}[{i}]" for i in range(int(msb), int(lsb) + step, step)]
                    if kind == "input":
                        self.in_ports.update(bits)
                    elif kind == "output":
                        self.out_ports.update(bits)
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{path}: cannot read statement {statement[:80]!r}")
            cell, name, body = instance.groups()
            name = escape_free(name)
            if cell not in directions:
                fail(f"{path}: cell {cell} of {name} is in no LEF")
            self.cell[name] = cell
            for pin, expression in connection.findall(body):
                direction = directions[cell].get(pin)
                if direction is None:
                    fail(f"{path}: {cell} has no pin {pin} ({name})")
                for net in self.bits(expression, vectors, token):
                    if net is None:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{path}: net {net} has two drivers")
                        self.driver[net] = name
                    else:
                        self.inputs[name].append(net)
                        self.loads[net].append(name)
                    self.pin_net[name, pin] = net
        for port in self.in_ports:
            self.driver.setdefault(port, None)

    @staticmethod
    def bits(expression, vectors, token):
        expression = expression.strip()
        if not expression:
            return []
        parts = token.findall(expression.strip("{}")) if expression.startswith("{") else [expression]
        nets = []
        for part in parts:
            part = escape_free(part.strip())
            if "'" in part:
                nets.append(None)
            elif part in vectors:
                msb, lsb = vectors[part]
                step = 1 if lsb >= msb else -1
                nets.extend(f"{part}[{i}]" for i in range(msb, lsb + step, step))
            else:
                nets.append(part)
        return nets


# ONE RUN
class Run:
    def __init__(self, folder, netlist_path, label, limits, directions, without_figures=False):
        self.folder = folder
        self.label = label or os.path.basename(os.path.normpath(folder))
        self.failures = []
        self.rows = read_instances(os.path.join(folder, "power/instances.tsv"))
        self.activity = read_activity(os.path.join(folder, "activity/activity.tcl"))
        # A run whose power check stopped after writing its instance table
        # has no power figures to compare with (--without-figures LABEL).
        self.without_figures = without_figures
        self.figures = {}
        if not without_figures:
            report = os.path.join(folder, "report.json")
            if not os.path.exists(report):
                fail(f"{report} is missing")
            self.figures = json.load(open(report)).get("figures", {})
            for key in ("power_mw", "macro_power_mw"):
                if key not in self.figures:
                    fail(f"{report} has no {key}")
        self.netlist = Netlist(netlist_path, directions)
        self.stated, self.limits = read_stated(limits)

        only_power = sorted(set(self.rows) - set(self.netlist.cell))
        only_netlist = sorted(set(self.netlist.cell) - set(self.rows))
        if only_power or only_netlist:
            fail(f"{netlist_path} does not match {folder}: {len(only_power)} instances only in instances.tsv "
                 f"(first {only_power[:3]}), {len(only_netlist)} only in the netlist (first {only_netlist[:3]})")

        self.macros = sorted(name for name, row in self.rows.items() if row[0].startswith("fakeram"))
        if not self.macros:
            fail(f"{folder}: no SRAM macros in instances.tsv")
        self.energy = read_clock_energy(folder, {self.rows[name][0] for name in self.macros})
        self.drivers = set(self.netlist.driver.values())
        self.trace_clocks()
        self.classify()
        self.assign_units()
        self.srams = self.sram_rows()
        self.groups = self.group_rows()
        self.gating = self.gating_rows()

    def pin(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.activity:
            fail(f"{self.folder}: no activity for {key}")
        return self.activity[key]

    # CLOCK TREE
    def trace_clocks(self):
        netlist = self.netlist
        self.clock_cells = set()
        root_of = {}

        def root(net):
            path = []
            while net not in root_of:
                if net in path:
                    fail(f"{self.folder}: clock buffer loop through net {net}")
                path.append(net)
                source = netlist.driver.get(net, "")
                if source is None:
                    found = ("port", net)
                elif source == "":
                    found = ("undriven", net)
                elif netlist.cell[source].startswith(BUFFERS) and len(netlist.inputs[source]) == 1:
                    self.clock_cells.add(source)
                    net = netlist.inputs[source][0]
                    continue
                elif netlist.cell[source].startswith("ICG"):
                    found = ("gate", source)
                else:
                    found = ("cell", source)
                root_of[net] = found
                break
            for step in path:
                root_of[step] = root_of[net]
            return root_of[net]

        self.clock_root = {}
        for (name, pin), net in netlist.pin_net.items():
            if pin in CLOCK_PINS:
                self.clock_root[name] = root(net)

        self.chain = {}
        for name in self.clock_root:
            chain, current = [], name
            while True:
                kind, source = self.clock_root[current]
                if kind != "gate":
                    chain.append(source if kind == "port" else f"{kind} {source}")
                    break
                if source in chain or len(chain) > 16:
                    fail(f"{self.folder}: clock gate loop at {source}")
                chain.append(source)
                current = source
            self.chain[name] = chain[::-1]

    def classify(self):
        self.group = {}
        named_clock = 0
        for name, (cell, *_) in self.rows.items():
            if cell.startswith("fakeram"):
                group = "sram"
            elif cell.startswith("ICG"):
                group = "gate"
            elif cell.startswith(FLOPS):
                group = "flop"
            elif name.startswith("spare"):
                group = "spare"
            elif name.startswith("hold"):
                group = "hold"
            elif name in self.clock_cells:
                group = "clock"
            elif name.startswith(CLOCK_NAMES):
                group = "clock"
                named_clock += 1
            elif name not in self.netlist.inputs and name not in self.drivers:
                group = "fill"
            else:
                group = "logic"
            self.group[name] = group
        self.named_clock = named_clock

    # UNITS
    def assign_units(self):
        netlist = self.netlist
        unit = {}
        for name, group in self.group.items():
            if group in ("sram", "flop") or ("." in name and group in ("logic", "hold", "gate")):
                unit[name] = unit_of(name)
        behind = defaultdict(Counter)
        for name, chain in self.chain.items():
            if self.group.get(name) == "flop" and len(chain) > 1:
                behind[chain[-1]][unit[name]] += 1
        for gate, votes in behind.items():
            unit.setdefault(gate, max(sorted(votes), key=votes.get))

        open_cells = {name for name, group in self.group.items() if group in ("logic", "hold") and name not in unit}
        frontier = [(unit[name], net) for name in unit for net in netlist.inputs[name]]
        frontier += [("top", net) for net in netlist.out_ports]
        while frontier:
            votes = defaultdict(Counter)
            for owner, net in frontier:
                source = netlist.driver.get(net)
                if source in open_cells:
                    votes[source][owner] += 1
            frontier = []
            for name, count in votes.items():
                unit[name] = max(sorted(count), key=count.get)
                open_cells.discard(name)
                frontier += [(unit[name], net) for net in netlist.inputs[name]]
        for name in open_cells:
            unit[name] = "(no fanout)"
        self.unit = unit

    # FIGURES
    def sram_rows(self):
        rows = []
        for name in self.macros:
            cell, internal, switching, leakage, total = self.rows[name]
            toggles, _ = self.pin(name, "clk")
            _, duty = self.pin(name, "ce_in")
            port = self.chain[name][0]
            if port not in self.netlist.in_ports:
                fail(f"{self.folder}: clock of {name} does not come from a port ({port})")
            port_toggles = self.activity.get(port, (0, 0))[0]
            if port_toggles <= 0:
                fail(f"{self.folder}: no toggle rate on clock port {port}")
            buffers, net = 0.0, self.netlist.pin_net[name, "clk"]
            while len(self.netlist.loads[net]) == 1 and self.netlist.driver.get(net) in self.clock_cells:
                source = self.netlist.driver[net]
                buffers += self.rows[source][4]
                net = self.netlist.inputs[source][0]
            clock_pin = toggles * self.energy[cell]
            data = internal - clock_pin
            if data < -0.01 * clock_pin:
                self.failures.append(f"{name}: clk energy {clock_pin * 1e3:.4f} mW exceeds its internal power")
            stated = self.stated.get(cell, 0.0)
            rate = toggles / port_toggles
            saving = (clock_pin + buffers) * max(0.0, 1 - duty / rate) if rate > 0 else 0.0
            rows.append(dict(name=name, cell=cell, duty=duty, rate=rate, clock_pin=clock_pin, data=data,
                             buffers=buffers, switching=switching, leakage=leakage, liberty=total, stated=stated,
                             total=total + stated, saving=saving))
        return rows

    def group_rows(self):
        order = [("sram", "SRAM, Liberty"), ("stated", "SRAM, stated"), ("clock", "clock network"),
                 ("gate", "clock gates"), ("flop", "flops"), ("hold", "hold cells"), ("spare", "spare cells"),
                 ("fill", "taps, fillers, decaps")]
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, *powers) in self.rows.items():
            group = self.group[name]
            key = f"logic {self.unit[name]}" if group == "logic" else group
            sums[key][0] += 1
            for i, value in enumerate(powers):
                sums[key][i + 1] += value
        sums["stated"] = [len(self.macros), 0.0, 0.0, 0.0,
                          sum(self.stated.get(self.rows[name][0], 0.0) for name in self.macros)]
        rows = [(label, sums[key]) for key, label in order]
        logic = sorted((key for key in sums if key.startswith("logic ")), key=lambda key: -sums[key][4])
        rows += [(key, sums[key]) for key in logic]
        return rows

    def gating_rows(self):
        paths = defaultdict(lambda: [0, 0.0, set(), 0.0])
        for name, chain in self.chain.items():
            if self.group.get(name) != "flop":
                continue
            label = " > ".join("gate" if step.startswith("clockgate") else step for step in chain)
            entry = paths[label]
            entry[0] += 1
            entry[1] += self.rows[name][4]
            if len(chain) > 1:
                entry[2].add(chain[-1])
            port_toggles = self.activity.get(chain[0], (0,))[0] if chain[0] in self.netlist.in_ports else 0
            entry[3] += self.pin(name, "CLK")[0] / port_toggles if port_toggles > 0 else float("nan")
        rows = []
        for label, (count, power, gates, rate) in sorted(paths.items(), key=lambda item: -item[1][1]):
            gate_power = sum(self.rows[gate][4] for gate in gates)
            enable = sum(self.pin(gate, "ENA")[1] for gate in gates) / len(gates) if gates else None
            rows.append(dict(path=label, flops=count, power=power, gates=len(gates), gate_power=gate_power,
                             enable=enable, rate=rate / count))
        if any(row["rate"] != row["rate"] for row in rows):
            self.failures.append("flops clocked from no port or a port with no toggle rate")
        return rows


# TABLES
def render(title, header, rows, rst, notes=(), footer=1):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]

    def line(row):
        return "  ".join(value.ljust(widths[i]) if i == 0 else value.rjust(widths[i])
                         for i, value in enumerate(row)).rstrip()

    out = []
    if rst:
        rule = "  ".join("=" * width for width in widths)
        out += [f".. table:: {title}", ""]
        body = [rule, line(header), rule] + [line(row) for row in cells[1:-footer]]
        body += [rule.replace("=", "-")] + [line(row) for row in cells[-footer:]] + [rule]
        out += ["   " + text for text in body]
        out.append("")
        out += [note for note in notes] + ([""] if notes else [])
    else:
        out += [title.upper(), line(header), "-" * len(line(header))]
        out += [line(row) for row in cells[1:-footer]]
        out += ["-" * len(line(header))] + [line(row) for row in cells[-footer:]]
        out += [f"  {note}" for note in notes] + [""]
    print("\n".join(out))


def mw(value):
    return f"{value * 1e3:.3f}"


def sram_table(runs, rst):
    two = len(runs) > 1
    header = ["SRAM"] + (["run"] if two else []) + [
        "duty %", "clk rate %", "clk pin mW", "data pins uW", "switching mW", "leakage mW", "stated mW",
        "total mW", "own buffers mW", "gating saves mW"]
    keys = ("clock_pin", "data", "switching", "leakage", "stated", "total", "buffers", "saving")
    per_run = {run.label: {row["name"]: row for row in run.srams} for run in runs}
    names = list(dict.fromkeys(name for run in runs for name in run.macros))
    rows = []
    for name in names:
        for run in runs:
            entry = per_run[run.label].get(name)
            if entry:
                rows.append([name] + ([run.label] if two else []) + [
                    f"{100 * entry['duty']:.1f}", f"{100 * entry['rate']:.1f}"] + [
                    f"{entry[key] * 1e6:.2f}" if key == "data" else mw(entry[key]) for key in keys])
    for run in runs:
        entries = per_run[run.label].values()
        sums = {key: sum(entry[key] for entry in entries) for key in keys}
        rows.append(["all SRAMs"] + ([run.label] if two else []) + ["", ""] + [
            f"{sums[key] * 1e6:.2f}" if key == "data" else mw(sums[key]) for key in keys])
    render("Power by SRAM", header, rows, rst, footer=len(runs), notes=[
        "Duty is the static probability of ce_in, clk rate the toggle rate of clk against its root port.",
        "Own buffers are the clock buffers in a single-load chain to the SRAM (in the clock network group).",
        "The last column is what a clock opened only in enabled cycles, gated ahead of those buffers, "
        "would save on the clock pin and the buffers."])


def group_table(runs, rst, clock_notes):
    tables = [dict(run.groups) for run in runs]
    labels = list(dict.fromkeys(label for run in runs for label, _ in run.groups))
    totals = [[sum(table[label][i] for label in table) for i in range(5)] for table in tables]
    if len(runs) == 1:
        header = ["group", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
        rows = []
        for label in labels:
            count, internal, switching, leakage, total = tables[0][label]
            rows.append([label, count, mw(internal), mw(switching), mw(leakage), mw(total),
                         f"{100 * total / totals[0][4]:.1f}"])
        count, internal, switching, leakage, total = totals[0]
        rows.append(["all", count, mw(internal), mw(switching), mw(leakage), mw(total), "100.0"])
    else:
        header = ["group"]
        for run in runs:
            header += [f"{run.label} cells", f"{run.label} mW", "share %"]
        header += ["change mW"]
        rows = []
        for label in labels + ["all"]:
            row = [label]
            values = []
            for table, total in zip(tables, totals):
                entry = total if label == "all" else table.get(label, [0, 0, 0, 0, 0.0])
                values.append(entry[4])
                row += [entry[0], mw(entry[4]), f"{100 * entry[4] / total[4]:.1f}"]
            rows.append(row + [f"{(values[-1] - values[0]) * 1e3:+.3f}"])
    render("Power by group", header, rows, rst, notes=clock_notes)
    return totals


def gating_table(runs, rst):
    two = len(runs) > 1
    header = ["flop clock"] + (["run"] if two else []) + [
        "flops", "flops mW", "clk rate %", "gates", "gates mW", "enable %"]
    paths = list(dict.fromkeys(entry["path"] for run in runs for entry in run.gating))
    rows, footer = [], []
    for path in paths:
        for run in runs:
            for entry in run.gating:
                if entry["path"] != path:
                    continue
                enable = "" if entry["enable"] is None else f"{100 * entry['enable']:.1f}"
                rows.append([path] + ([run.label] if two else []) + [
                    entry["flops"], mw(entry["power"]), f"{100 * entry['rate']:.1f}", entry["gates"],
                    mw(entry["gate_power"]), enable])
    for run in runs:
        footer.append(["all flops"] + ([run.label] if two else []) + [
            sum(entry["flops"] for entry in run.gating), mw(sum(entry["power"] for entry in run.gating)), "",
            sum(entry["gates"] for entry in run.gating), mw(sum(entry["gate_power"] for entry in run.gating)), ""])
    rows += footer
    render("Clock gating of flops", header, rows, rst, footer=len(runs), notes=[
        "Each flop's CLK is traced back through buffers and inverters to a clock gate or a port.",
        "Clk rate is the mean toggle rate of the flops' CLK against the root port, enable the mean "
        "static probability of ENA on the last gate."])


# CHECKS
def checks(run, groups_total, rst):
    results = list(run.failures)
    lines = []
    tsv_total = sum(row[4] for row in run.rows.values())
    stated = sum(run.stated.get(run.rows[name][0], 0.0) for name in run.macros)
    macro_liberty = sum(run.rows[name][4] for name in run.macros)

    def compare(what, mine, theirs):
        difference = mine - theirs
        ratio = abs(difference) / theirs if theirs else float("inf")
        verdict = "PASS" if ratio <= TOLERANCE else "FAIL"
        lines.append(f"{verdict} {what}: {mine * 1e3:.3f} against {theirs * 1e3:.3f} mW, "
                     f"difference {difference * 1e3:+.4f} mW ({100 * ratio:.4f} %)")
        if verdict == "FAIL":
            results.append(f"{what} differs by {100 * ratio:.3f} %")

    if run.without_figures:
        lines.append("NOT COMPARED instances.tsv + stated SRAM power, and the SRAM part, against report.json: "
                     "the run's power check gave no figure (--without-figures)")
    else:
        compare("instances.tsv + stated SRAM power against report.json power_mw", tsv_total + stated,
                run.figures["power_mw"] * 1e-3)
        compare("SRAM Liberty + stated against report.json macro_power_mw", macro_liberty + stated,
                run.figures["macro_power_mw"] * 1e-3)
    compare("sum of groups against instances.tsv + stated", groups_total, tsv_total + stated)
    compare("SRAM rows against SRAM instances + stated", sum(row["total"] for row in run.srams),
            macro_liberty + stated)
    flops = sum(row[4] for name, row in run.rows.items() if run.group[name] == "flop")
    compare("flop clock paths against the flop group", sum(row["power"] for row in run.gating), flops)
    if rst:
        print(f"Checks on {run.label}:\n")
        print("\n".join(f"* {text}" for text in lines) + "\n")
    else:
        print(f"CHECKS ON {run.label}")
        print("\n".join(lines) + "\n")
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Power of a sign-off run, or two side by side, by SRAM, by group and unit, "
                    "and by clock gating.",
        epilog=RULES, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", action="append", required=True,
                        help="sign-off folder with power/, activity/ and report.json (twice for before, after)")
    parser.add_argument("--netlist", action="append", required=True, help="routed netlist of each run, in order")
    parser.add_argument("--label", action="append", default=[], help="name of each run in the tables")
    parser.add_argument("--limits", action="append", default=[],
                        help=f"limits file with power.macro_mw, once or for each run (default {LIMITS})")
    parser.add_argument("--without-figures", action="append", default=[], metavar="LABEL",
                        help="the run of this label has no power figures in its report.json: its own "
                             "sums are not compared with them, which the checks print")
    parser.add_argument("--lef-dir", default=LEF_DIR, help="LEF folder for pin directions")
    parser.add_argument("--rst", action="store_true", help="print reStructuredText simple tables")
    args = parser.parse_args()

    if len(args.run) > 2 or len(args.netlist) != len(args.run):
        parser.error("give one or two --run, each with its own --netlist")
    if args.label and len(args.label) != len(args.run):
        parser.error("give a --label for each --run, or none")
    limits = args.limits or [LIMITS]
    if len(limits) == 1:
        limits = limits * len(args.run)
    elif len(limits) != len(args.run):
        parser.error("give --limits once or for each --run")

    directions = read_directions(args.lef_dir)
    labels = args.label or [None] * 2
    unknown = set(args.without_figures) - set(label for label in labels if label)
    if unknown:
        parser.error(f"--without-figures names no --label: {', '.join(sorted(unknown))}")
    runs = [Run(folder, netlist, labels[index], limits[index], directions,
                without_figures=labels[index] in args.without_figures)
            for index, (folder, netlist) in enumerate(zip(args.run, args.netlist))]

    sources = "; ".join(f"{run.label}: {run.folder}, {netlist}" for run, netlist in zip(runs, args.netlist))
    heading = f"Generated by flow/power_table.py from {sources}."
    if args.rst:
        print(f".. {heading}\n")
    else:
        print(f"{heading}\n")

    sram_table(runs, args.rst)
    clock_notes = []
    for run in runs:
        stated = ", ".join(f"{cell} {mw_value * 1e3:g} mW" for cell, mw_value in sorted(run.stated.items()))
        clock_notes.append(
            f"{run.label}: {sum(1 for group in run.group.values() if group == 'clock')} clock network cells, "
            f"{run.named_clock} of them by name only; stated SRAM power from {os.path.relpath(run.limits, ROOT)} "
            f"({stated}).")
    clock_notes.append("Clock network: buffers and inverters met walking back from clock pins, "
                       "and clkbuf* or sram_clock_* cells. Logic units: nearest flops, SRAMs, "
                       "gates or output ports in the fanout (see --help).")
    totals = group_table(runs, args.rst, clock_notes)
    gating_table(runs, args.rst)

    failures = []
    for run, total in zip(runs, totals):
        failures += [f"{run.label}: {text}" for text in checks(run, total[4], args.rst)]
    if failures:
        fail("; ".join(failures))


if __name__ == "__main__":
    main()
