#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict

PLAN_WIDTH = 188.0
CHANNEL_UM = 12.0
MIN_ROW_RUN_UM = 14.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.001        # the placement grid on a 200 um die
DIE_AREA_MAX_UM2 = 26562.0      # the outline frozen with the RTL
BAND_UM = (2.0, 31.0)
INTAKE_UM = (35.0, 80.0)
CLOCK_X_SHARE = 94.0 / PLAN_WIDTH
CHAINS = 16
SLVT_MAX_PCT = 25.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
BANK_MASTER = "fakeram7_256x32"
WIDE_MASTER = "fakeram_256x128"
# The derivative grasse_prs_m64 stacks two of these where each wide RAM stood
HALF_MASTER = "fakeram_256x64"
STACK_SEAM_UM = 0.192
TOLERANCE_UM = 0.01

EDGES = [
    ("west", ["re_*", "pt_in_*"]),
    ("east", ["pt_out_*", "res_*"]),
    ("north", ["clk", "rst_n", "aclken", "s_axi_*", "irq", "scan_*", "test_mode"]),
]


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# READERS
def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        # A grade's settings include the base file: $(DESIGN_ROOT) is the project's root
        included = re.match(r"include\s+\$\(DESIGN_ROOT\)/(\S+)$", line)
        if included:
            root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
            settings.update(read_make_settings(os.path.join(root, included.group(1))))
            continue
        found = re.match(r"(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if found:
            name, operator, value = found.groups()
            if operator == "+=":
                settings[name] = (settings.get(name, "") + " " + value).strip()
            elif operator != "?=" or name not in settings:
                settings[name] = value.strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def def_sections(text):
    sections = {}
    for found in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|SCANCHAINS)\s+(\d+)\s*;(.*?)^\s*END\s+\1",
                             text, re.S | re.M):
        sections[found.group(1)] = (int(found.group(2)), found.group(3))
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": {}, "chains": None}
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise Failure("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for found in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = found.groups()
        design["rows"].append({"x": int(x) / scale, "y": int(y) / scale, "orient": orient,
                               "count": int(count_x), "step": int(step_x) / scale})
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            raise Failure(f"DEF has no {name} section")
    for entry in sections["COMPONENTS"][1].split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                component["status"] = word
                if word != "UNPLACED":
                    component["x"] = int(words[index + 2]) / scale
                    component["y"] = int(words[index + 3]) / scale
                    component["orient"] = words[index + 5]
        design["components"][plain(words[1])] = component
    if len(design["components"]) != sections["COMPONENTS"][0]:
        raise Failure(f"DEF lists {sections['COMPONENTS'][0]} components, {len(design['components'])} were read")
    for entry in sections["PINS"][1].split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layer": None, "x": None, "y": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED"):
                pin["x"] = int(words[index + 2]) / scale
                pin["y"] = int(words[index + 3]) / scale
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][plain(words[1])] = pin
    if "NETS" in sections:
        for entry in sections["NETS"][1].split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            connections = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                           if not re.fullmatch(r"-?\d+|\*", a)]
            layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", entry))
            design["nets"][plain(words[1])] = {"connections": connections, "layers": layers}
    if "SPECIALNETS" in sections:
        for entry in sections["SPECIALNETS"][1].split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            design["special"][plain(words[1])] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", entry))
    if "SCANCHAINS" in sections:
        chains = []
        for entry in sections["SCANCHAINS"][1].split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            start = re.search(r"\+\s*START\s+(\S+)\s+(\S+)", entry)
            stop = re.search(r"\+\s*STOP\s+(\S+)\s+(\S+)", entry)
            ordered = re.search(r"\+\s*(?:ORDERED|FLOATING)(.*?)(?:\+\s*(?:STOP|PARTITION)|$)", entry, re.S)
            members = []
            if ordered:
                members = [plain(name) for name in re.findall(r"(\S+)\s+\(", ordered.group(1))]
            chains.append({"name": words[1], "start": start.groups() if start else None,
                           "stop": stop.groups() if stop else None, "members": members})
        design["chains"] = chains
    return design


# CHECKS
class Report:
    def __init__(self):
        self.failed = 0
        self.lines = []

    def item(self, passed, name, detail):
        if not passed:
            self.failed += 1
        self.lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    def note(self, text):
        self.lines.append(f"note {text}")


def core_box(design):
    rows = design["rows"]
    if not rows:
        raise Failure("DEF has no rows")
    height = rows_height(design)
    x0 = min(row["x"] for row in rows)
    y0 = min(row["y"] for row in rows)
    x1 = max(row["x"] + row["count"] * row["step"] for row in rows)
    y1 = max(row["y"] for row in rows) + height
    return x0, y0, x1, y1


def rows_height(design):
    ys = sorted({row["y"] for row in design["rows"]})
    steps = [round(b - a, 4) for a, b in zip(ys, ys[1:]) if b - a > 1e-6]
    return min(steps) if steps else 0.27


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def numbers(text):
    try:
        return [float(word) for word in (text or "").split()]
    except ValueError:
        return []


def check_settings(report, settings):
    # The outline is given as DIE_AREA and CORE_AREA, frozen with the RTL
    die = numbers(settings.get("DIE_AREA"))
    core = numbers(settings.get("CORE_AREA"))
    report.item(len(die) == 4 and len(core) == 4, "settings/outline",
                f"DIE_AREA = {settings.get('DIE_AREA')}, CORE_AREA = {settings.get('CORE_AREA')}")
    if len(die) == 4 and len(core) == 4:
        margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
        report.item(max(margins) - min(margins) < TOLERANCE_UM and min(margins) > 0, "settings/margins",
                    "core margins " + ", ".join(f"{margin:.3f}" for margin in margins) + " um (west, south, east, north)")
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.item(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1], "settings/layers",
                f"signal routing {low} to {high}, planned M1 to M7")


def check_outline(report, design, sizes, core):
    # The specification's outline is the die, the macro's outline that the
    # integrator places: 1.6:1 to within the placement grid (0.1%).
    dx0, dy0, dx1, dy1 = design["die"]
    die_width, die_height = dx1 - dx0, dy1 - dy0
    report.item(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE * ASPECT, "outline/aspect",
                f"die {die_width:.3f} x {die_height:.3f} um, {die_width / die_height:.4f}:1 "
                f"(planned {ASPECT}:1 within {100 * ASPECT_TOLERANCE:g}%)")
    report.item(die_width * die_height <= DIE_AREA_MAX_UM2, "outline/area",
                f"die {die_width * die_height:.1f} um2, frozen at most {DIE_AREA_MAX_UM2:g} um2")
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    report.note(f"core {width:.3f} x {height:.3f} um, {width * height:.1f} um2")
    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            raise Failure(f"no LEF size for {component['master']}")
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        cell_width, cell_height = sizes[component["master"]]
        area += cell_width * cell_height
    report.note(f"utilization of the core by cells, taps and macros: {100 * area / (width * height):.1f}%")


def macro_groups(design):
    banks = {name: c for name, c in design["components"].items() if c["master"] == BANK_MASTER}
    wide = {name: c for name, c in design["components"].items() if c["master"] == WIDE_MASTER}
    halves = {name: c for name, c in design["components"].items() if c["master"] == HALF_MASTER}
    return banks, wide, halves


def check_half_stacks(report, macros, boxes, halves, bank_east, core, sliver):
    # Each wide RAM is a stack of a low and a high half, the high one on top,
    # one seam of four M4 tracks apart, both R0
    x0, y0, x1, y1 = core
    for ram, key in (("twiddle", "tw"), ("accumulator", "acc")):
        names = {half: [name for name in halves if key in name.lower() and f"_{half}" in name.lower()]
                 for half in ("low", "high")}
        if len(names["low"]) != 1 or len(names["high"]) != 1:
            report.item(False, f"macros/{ram}", f"halves {names}")
            continue
        low, high = boxes[names["low"][0]], boxes[names["high"][0]]
        seam = high[1] - low[3]
        orients = {macros[names[half][0]]["orient"] for half in ("low", "high")}
        report.item(abs(low[0] - high[0]) < TOLERANCE_UM and abs(seam - STACK_SEAM_UM) < TOLERANCE_UM and orients == {"N"},
                    f"macros/{ram}/stack", f"low at ({low[0] - x0:.2f}, {low[1] - y0:.2f}), high at "
                    f"({high[0] - x0:.2f}, {high[1] - y0:.2f}) um, seam {seam:.3f} um, {sorted(orients)}")
        if ram == "twiddle":
            report.item(abs(low[1] - y0) < TOLERANCE_UM and low[0] > bank_east, "macros/twiddle",
                        f"stack foot at ({low[0] - x0:.2f}, {low[1] - y0:.2f}) um, east of the banks at {bank_east - x0:.2f}")
        else:
            report.item(abs(high[2] - x1) < 0.06 and -TOLERANCE_UM < y1 - high[3] < sliver, "macros/accumulator",
                        f"upper right at ({high[2] - x0:.2f}, {high[3] - y0:.2f}) um of ({x1 - x0:.2f}, {y1 - y0:.2f})")


def check_macros(report, design, sizes, core):
    x0, y0, x1, y1 = core
    banks, wide, halves = macro_groups(design)
    if halves:
        report.item(len(banks) == 8 and len(halves) == 4 and not wide, "macros/count",
                    f"{len(banks)} of {BANK_MASTER}, {len(halves)} of {HALF_MASTER}, {len(wide)} of {WIDE_MASTER}")
    else:
        report.item(len(banks) == 8 and len(wide) == 2, "macros/count",
                    f"{len(banks)} of {BANK_MASTER}, {len(wide)} of {WIDE_MASTER}")
    macros = dict(banks, **wide, **halves)
    boxes = {}
    for name, component in macros.items():
        if component["status"] != "FIXED":
            report.item(False, f"macros/{name}", f"status {component['status']}, not FIXED")
            continue
        report.item(component["orient"] in ("N", "FN"), f"macros/{name}/orient",
                    f"{component['orient']} (N is R0, FN is MY)")
        boxes[name] = component_box(component, sizes)
    if len(boxes) != len(macros):
        return
    # Bank B stands on bank A, a gap thinner than a row between them
    for name, component in banks.items():
        report.item(abs(boxes[name][1] - y0) < TOLERANCE_UM or any(
            -TOLERANCE_UM < boxes[name][1] - boxes[other][3] < rows_height(design) for other in banks if other != name),
            f"macros/{name}/south", f"lower edge at {boxes[name][1] - y0:.3f} um above the core")
    # Stacks: each x holds two banks; a mirrored stack faces an unmirrored one across the channel
    stacks = defaultdict(list)
    for name in banks:
        stacks[round(boxes[name][0], 3)].append(name)
    ordered = sorted(stacks)
    report.item(len(ordered) == 4 and all(len(stacks[x]) == 2 for x in ordered), "macros/stacks",
                f"{len(ordered)} bank stacks")
    if len(ordered) == 4:
        for left, right in ((ordered[0], ordered[1]), (ordered[2], ordered[3])):
            left_orients = {banks[name]["orient"] for name in stacks[left]}
            right_orients = {banks[name]["orient"] for name in stacks[right]}
            channel = right - boxes[stacks[left][0]][2]
            report.item(left_orients == {"FN"} and right_orients == {"N"} and abs(channel - CHANNEL_UM) < 0.06,
                        f"macros/channel@{left:.2f}",
                        f"{channel:.3f} um, left {sorted(left_orients)}, right {sorted(right_orients)}")
    bank_east = max(boxes[name][2] for name in banks)
    sliver = rows_height(design)
    if halves:
        check_half_stacks(report, macros, boxes, halves, bank_east, core, sliver)
        check_keepouts(report, design, sizes, core, macros, boxes, sliver)
        return
    twiddle = [name for name in wide if "tw" in name.lower()]
    accumulator = [name for name in wide if "acc" in name.lower()]
    if len(twiddle) != 1 or len(accumulator) != 1:
        report.item(False, "macros/wide", f"twiddle {twiddle}, accumulator {accumulator}")
        return
    box = boxes[twiddle[0]]
    report.item(abs(box[1] - y0) < TOLERANCE_UM and box[0] > bank_east and macros[twiddle[0]]["orient"] == "N",
                "macros/twiddle", f"at ({box[0] - x0:.2f}, {box[1] - y0:.2f}) um, {macros[twiddle[0]]['orient']}")
    box = boxes[accumulator[0]]
    # Its foot is snapped down to the M4 track grid, so a sliver thinner than a row may stay above it
    sliver = rows_height(design)
    report.item(abs(box[2] - x1) < 0.06 and -TOLERANCE_UM < y1 - box[3] < sliver and
                macros[accumulator[0]]["orient"] == "N",
                "macros/accumulator", f"upper right at ({box[2] - x0:.2f}, {box[3] - y0:.2f}) um of "
                f"({x1 - x0:.2f}, {y1 - y0:.2f})")
    check_keepouts(report, design, sizes, core, macros, boxes, sliver)


def check_keepouts(report, design, sizes, core, macros, boxes, sliver):
    # Keep-outs: rows above a macro are flush or at least 14 um deep, and no cell overlaps a macro
    x0, y0, x1, y1 = core
    for name, box in boxes.items():
        above = y1 - box[3]
        for other, other_box in boxes.items():
            if other != name and other_box[0] < box[2] and other_box[2] > box[0] and other_box[1] >= box[3] - 1e-6:
                above = min(above, other_box[1] - box[3])
        report.item(above < sliver or above >= MIN_ROW_RUN_UM, f"keepout/{name}/above",
                    f"{above:.2f} um of rows")
    overlaps = 0
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        cx0, cy0, cx1, cy1 = component_box(component, sizes)
        for box in boxes.values():
            if cx0 < box[2] - 1e-6 and cx1 > box[0] + 1e-6 and cy0 < box[3] - 1e-6 and cy1 > box[1] + 1e-6:
                overlaps += 1
    report.item(overlaps == 0, "keepout/cells", f"{overlaps} cells overlap a macro")


def check_pins(report, design, core):
    x0, y0, x1, y1 = core
    dx0, dy0, dx1, dy1 = design["die"]
    counts = defaultdict(int)
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = next((edge for edge, patterns in EDGES if any(match(p, name) for p in patterns)), None)
        if edge is None or pin["x"] is None:
            wrong.append(f"{name} (no edge or not placed)")
            continue
        side = {"west": abs(pin["x"] - dx0) < 1.0, "east": abs(pin["x"] - dx1) < 1.0,
                "north": abs(pin["y"] - dy1) < 1.0}[edge]
        band = True
        if match("pt_*", name) or match("res_*", name):
            band = y0 + BAND_UM[0] - TOLERANCE_UM <= pin["y"] <= y0 + BAND_UM[1] + TOLERANCE_UM
        elif match("re_*", name):
            band = y0 + INTAKE_UM[0] - TOLERANCE_UM <= pin["y"] <= y0 + INTAKE_UM[1] + TOLERANCE_UM
        elif name == "clk":
            band = abs(pin["x"] - (x0 + CLOCK_X_SHARE * (x1 - x0))) < 3.0
        if side and band:
            counts[edge] += 1
        else:
            wrong.append(f"{name} at ({pin['x']:.2f}, {pin['y']:.2f})")
    report.item(not wrong and counts, "pins/sides",
                ", ".join(f"{edge} {counts[edge]}" for edge, _ in EDGES) +
                (f"; misplaced: {', '.join(wrong[:5])}" + (" ..." if len(wrong) > 5 else "") if wrong else ""))


def check_slices(report, design, path):
    rows_at = defaultdict(list)
    for row in design["rows"]:
        rows_at[round(row["y"], 3)].append(row)
    columns = {}
    placed = defaultdict(int)
    bad = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line[1:].split() for line in lines if line.startswith("#")]
    records = [line.split() for line in lines if line.strip() and not line.startswith("#")]
    if not header or header[0][:2] != ["column", "pattern"]:
        raise Failure(f"{path} has no column table")
    for words in header[1:]:
        if len(words) < 4 or not words[2].isdigit():
            raise Failure(f"{path}: unparsed line: {' '.join(words)}")
        if len(words) < 6 or not words[4].isdigit():
            columns[words[0]] = (int(words[2]), None, None)
        else:
            columns[words[0]] = (int(words[2]), int(words[4]), int(words[5]))
    for words in records:
        if len(words) != 5:
            raise Failure(f"{path}: unparsed line: {' '.join(words)}")
        column, name, x, y, orient = words
        x, y = float(x), float(y)
        component = design["components"].get(plain(name))
        if component is None:
            bad.append(f"{name} missing")
            continue
        if component["status"] != "FIXED" or abs(component["x"] - x) > 1e-3 or abs(component["y"] - y) > 1e-3:
            bad.append(f"{name} {component['status']} at ({component['x']}, {component['y']}), "
                       f"placed at ({x}, {y})")
            continue
        on_site = any(abs((x - row["x"]) / row["step"] - round((x - row["x"]) / row["step"])) < 1e-3
                      and row["x"] - 1e-3 <= x <= row["x"] + row["count"] * row["step"]
                      and row["orient"] == component["orient"] for row in rows_at.get(round(y, 3), []))
        if not on_site:
            bad.append(f"{name} off its row site or orientation")
        placed[column] += 1
    for column, (flops, used, available) in columns.items():
        passed = flops > 0 and used is not None and used <= available and placed[column] == flops
        report.item(passed, f"slices/{column}",
                    f"{flops} flops, {placed[column]} on their sites, rows {used} of {available}")
    report.item(not bad, "slices/sites", f"{len(bad)} registers moved or off site" +
                (f": {'; '.join(bad[:3])}" if bad else ""))


def trace_chains(design):
    # Follow scan_in[i] to an SI pin, the cell's output to the next SI pin, until scan_out[i].
    # Buffers and inverters may stand anywhere on the way: the tail buffer, and
    # those that repair adds. Inverters must come in pairs between two flops.
    pin_nets = {}
    loads = defaultdict(list)
    for net, body in design["nets"].items():
        for owner, pin in body["connections"]:
            pin_nets[(owner, pin)] = net
            loads[net].append((owner, pin))

    def kind(owner):
        component = design["components"].get(owner)
        if component is None:
            return None
        if re.match(r"(BUF|HB)", component["master"]):
            return "buffer"
        if component["master"].startswith("INV"):
            return "inverter"
        return None

    def next_hops(net):
        found, seen, pending = [], set(), [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in loads[current]:
                if owner == "PIN" or pin == "SI":
                    found.append((owner, pin, inversions))
                elif pin == "A" and kind(owner) == "buffer":
                    pending.append((pin_nets.get((owner, "Y")), inversions))
                elif pin == "A" and kind(owner) == "inverter":
                    pending.append((pin_nets.get((owner, "Y")), inversions + 1))
        return found

    chains = []
    for index in range(CHAINS):
        stop = ("PIN", f"scan_out[{index}]")
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        members = []
        odd = 0
        while net is not None and len(members) <= len(design["components"]):
            hops = next_hops(net)
            ends = [inversions for owner, pin, inversions in hops if (owner, pin) == stop]
            if ends:
                odd += ends[0] % 2
                chains.append({"name": f"chain{index}", "members": members, "odd_inversions": odd,
                               "start": ("PIN", f"scan_in[{index}]"), "stop": stop})
                break
            following = [(owner, inversions) for owner, pin, inversions in hops if pin == "SI"]
            if len(following) != 1:
                break
            members.append(following[0][0])
            odd += following[0][1] % 2
            net = pin_nets.get((following[0][0], "QN")) or pin_nets.get((following[0][0], "Q"))
    return chains


def check_scan(report, design, core):
    chains = design["chains"]
    source = "SCANCHAINS"
    if chains is None:
        chains = trace_chains(design)
        source = "traced SI to Q/QN through buffers and inverters"
    lengths = [len(chain["members"]) for chain in chains]
    report.item(len(chains) == CHAINS, "scan/chains", f"{len(chains)} chains ({source}), planned {CHAINS}")
    if not chains:
        return
    report.item(max(lengths) - min(lengths) <= 1 and min(lengths) > 0, "scan/lengths",
                f"{min(lengths)} to {max(lengths)} flops")
    if source != "SCANCHAINS":
        # An odd inverter count between two flops would change the shifted polarity
        flipped = [chain["name"] for chain in chains if chain["odd_inversions"]]
        report.item(not flipped, "scan/polarity", f"{len(flipped)} chains with an odd inverter count on a link" +
                    (f": {', '.join(flipped[:3])}" if flipped else ""))
    x0, y0, x1, y1 = core
    far = []
    for chain in chains:
        for end in (chain["members"][:1] + chain["members"][-1:]):
            component = design["components"].get(end)
            if component is None or component["y"] is None or y1 - component["y"] > (y1 - y0) / 3:
                far.append(f"{chain['name']}:{end}")
    report.item(not far, "scan/ends", f"{len(far)} chain ends outside the northern third" +
                (f": {', '.join(far[:3])}" if far else ""))


def check_layers(report, design, stage):
    routed = [net for net, body in design["nets"].items() if body["layers"]]
    if stage == "routed":
        report.item(bool(routed), "routing/wired", f"{len(routed)} of {len(design['nets'])} nets have wires")
    high = [net for net in routed if design["nets"][net]["layers"] - set(SIGNAL_LAYERS) - {"M1"}]
    report.item(not high, "routing/signal_layers",
                f"{len(high)} signal nets above M7" + (f": {', '.join(high[:3])}" if high else ""))
    supply_nets = {name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    intruders = [name for name, layers in design["special"].items()
                 if layers & set(SUPPLY_ONLY_LAYERS) and name not in supply_nets | {"VDD", "VSS"}]
    mesh = [name for name, layers in design["special"].items() if set(SUPPLY_ONLY_LAYERS) <= layers]
    report.item(not intruders and bool(mesh), "routing/supply_layers",
                f"M8 and M9 carry {', '.join(sorted(mesh)) or 'nothing'}" +
                (f"; also {', '.join(intruders)}" if intruders else ""))


def check_vt(report, design):
    cells = [c["master"] for c in design["components"].values()
             if c["master"].endswith(("_L", "_R", "_SL", "_SRAM")) and not c["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.item(bool(cells) and share <= SLVT_MAX_PCT, "cells/slvt",
                f"{slvt} of {len(cells)} cells SLVT ({share:.1f}%), at most {SLVT_MAX_PCT:g}%")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check on a placed or routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--slices", required=True, help="the slice placement report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    parser.add_argument("--skip", action="append", default=[], help="check group left out, printed as FAIL")
    arguments = parser.parse_args()

    report = Report()
    groups = ["settings", "outline", "macros", "pins", "slices", "scan", "layers", "vt"]
    try:
        lefs = arguments.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/nonexistent"),
                                                              "platforms", "asap7", "lef", "*.lef")))
        if not lefs:
            raise Failure("no LEF given and none under $FLOW_HOME")
        sizes = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
        settings = read_make_settings(arguments.config)
        core = core_box(design)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        print("check_floorplan: 1 failed (inputs unreadable)")
        return 1
    for group in groups:
        if group in arguments.skip:
            report.item(False, group, "left out by --skip")
            continue
        try:
            {"settings": lambda: check_settings(report, settings),
             "outline": lambda: check_outline(report, design, sizes, core),
             "macros": lambda: check_macros(report, design, sizes, core),
             "pins": lambda: check_pins(report, design, core),
             "slices": lambda: check_slices(report, design, arguments.slices),
             "scan": lambda: check_scan(report, design, core),
             "layers": lambda: check_layers(report, design, arguments.stage),
             "vt": lambda: check_vt(report, design)}[group]()
        except (Failure, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
            report.item(False, group, f"could not run: {error!r}")
    for line in report.lines:
        print(line)
    passed = sum(1 for line in report.lines if line.startswith("PASS"))
    print(f"check_floorplan: {passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
