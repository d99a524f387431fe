#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

CLOCK_PORT = "clk"
AXI_GATE = "u_clk_div.u_gate.u_icg"
GATE_CELLS = ("ICG",)
TRANSPARENT_CELLS = ("BUF", "INV", "HB")
SRAM_CELLS = ("fakeram",)
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L", "rd_out"}

# Share of flops behind a gate on the routed layout, 75.0% (7,582 of 10,107),
# rounded down to a whole percent so that a netlist which loses gates fails.
MIN_SHARE_PCT = 75.0

# REASONS
# Read from the RTL. Synthesis gates an enable only where 8 or more bits share it.
EVERY_CYCLE = "no enable, loads every cycle"
FLAG = "valid, strobe or handshake bit, written every cycle"
SYNCHRONIZER = "synchronizer, samples every cycle"
SMALL = "enable shared by fewer than 8 bits"
LATE = "wide enable kept as a multiplexer by synthesis (late or untimed)"

# First match wins, on "unit.register" without bit indices
REASONS = [
    ("aclken_q", SYNCHRONIZER),
    ("core_rst_n_q", SYNCHRONIZER),

    ("u_passthrough.stage[12]_data_q", EVERY_CYCLE),
    ("u_passthrough.stage[12]_valid_q", FLAG),

    ("u_ifft.twiddle_write_data_q", LATE),
    ("u_ifft.twiddle_address_q", LATE),
    ("u_ifft.bank_address_q", LATE),
    ("u_ifft.issue_tag_q", LATE),
    ("u_ifft.issue_zero_q", LATE),
    ("u_ifft.count_q", LATE),
    ("u_ifft.ctx_q", LATE),
    ("u_ifft.re_count_q", LATE),
    ("u_ifft.window_start_q", LATE),
    ("u_ifft.pending_ctx_q", LATE),
    ("u_ifft.pending_re_count_q", LATE),
    ("u_ifft.pending_window_start_q", LATE),
    ("u_ifft.bank_enable_q", FLAG),
    ("u_ifft.bank_write_q", FLAG),
    ("u_ifft.twiddle_enable_q", FLAG),
    ("u_ifft.twiddle_write_q", FLAG),
    ("u_ifft.*valid_q", FLAG),
    ("u_ifft.p5_start_q", FLAG),
    ("u_ifft.gap_q", SMALL),
    ("u_ifft.pass_q", SMALL),
    ("u_ifft.home_q", SMALL),
    ("u_ifft.intake_*_q", SMALL),
    ("u_ifft.pending_q", SMALL),
    ("u_ifft.pending_set_q", SMALL),
    ("u_ifft.p5_*_q", SMALL),

    ("u_intake.u_gold.ready_q", SMALL),
    ("u_intake.*", FLAG),

    ("u_peak_detect.*valid_q", FLAG),
    ("u_peak_detect.arriving_q", FLAG),
    ("u_peak_detect.issued_q", FLAG),
    ("u_peak_detect.finish_q", FLAG),
    ("u_peak_detect.*", SMALL),

    ("u_power_acc.done_ctx_q", SMALL),
    ("u_power_acc.done_pending_ctx_q", SMALL),
    ("u_power_acc.*", FLAG),

    ("u_result_queue.word_valid_q", FLAG),

    ("u_scheduler.drop_count_q", LATE),
    ("u_scheduler.ctx_state_q", SMALL),
    ("u_scheduler.ctx_seen_q", SMALL),
    ("u_scheduler.ctx_last_symbol_q", SMALL),
    ("u_scheduler.ctx_partial_q", SMALL),
    ("u_scheduler.ctx_accumulated_q", SMALL),
    ("u_scheduler.ctx_in_flight_q", EVERY_CYCLE),
    ("u_scheduler.ctx_*_q", LATE),
    ("u_scheduler.slot_q", LATE),
    ("u_scheduler.mu_q", LATE),
    ("u_scheduler.accepted_valid_q", SMALL),
    ("u_scheduler.accepted_*_q", LATE),
    ("u_scheduler.irq_status_q", EVERY_CYCLE),
    ("u_scheduler.scan_start_q", FLAG),
    ("u_scheduler.stage_valid_q", FLAG),
    ("u_scheduler.u_remainder.done_q", FLAG),
    ("u_scheduler.*", SMALL),
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# PARSER
def tokens(text):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = found.end()
        kind = found.lastgroup
        if kind in ("space", "comment"):
            continue
        value = found.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            if statement:
                raise NetlistError(f"statement without ';' before endmodule: {render(statement)}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"statement without ';' at the end: {render(statement[:20])}")


def render(statement):
    return " ".join(value for _, value in statement)


def net_name(expression):
    # Only a plain net or one bit of a bus is a single net; anything else is kept as text
    values = [value for _, value in expression]
    if len(values) == 1 and expression[0][0] == "name":
        return values[0]
    if len(values) == 4 and expression[0][0] == "name" and values[1] == "[" and values[3] == "]" \
            and expression[2][0] == "number":
        return f"{values[0]}[{values[2]}]"
    return None


def parse_instance(statement):
    kinds = [kind for kind, _ in statement]
    if len(statement) < 4 or kinds[0] != "name" or kinds[1] != "name" or statement[2][1] != "(" \
            or statement[-1][1] != ")":
        raise NetlistError(f"cannot parse statement: {render(statement[:12])}")
    cell, name = statement[0][1], statement[1][1]
    pins = {}
    body = statement[3:-1]
    index = 0
    while index < len(body):
        if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
            raise NetlistError(f"instance {name}: only named pin connections are read")
        pin = body[index + 1][1]
        depth = 0
        start = index + 3
        index = start
        while index < len(body):
            value = body[index][1]
            if value == "(":
                depth += 1
            elif value == ")":
                if depth == 0:
                    break
                depth -= 1
            index += 1
        if index == len(body):
            raise NetlistError(f"instance {name}: unbalanced parentheses on pin {pin}")
        pins[pin] = body[start:index]
        index += 1
        if index < len(body):
            if body[index][1] != ",":
                raise NetlistError(f"instance {name}: expected ',' after pin {pin}")
            index += 1
    return cell, name, pins


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()

    module = None
    closed = False
    ports = {}
    instances = []
    assigns = []
    for statement in statements(text):
        head = statement[0][1]
        if head == "module":
            if module is not None:
                raise NetlistError("more than one module: a flat netlist is expected")
            module = statement[1][1]
        elif module is None:
            raise NetlistError(f"statement outside a module: {render(statement[:12])}")
        elif head == "endmodule":
            closed = True
        elif head in ("input", "output", "inout"):
            names = [value for kind, value in statement[1:] if kind == "name" and value not in ("wire", "logic")]
            for port in names:
                ports[port] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            split = [value for _, value in statement].index("=")
            assigns.append((statement[1:split], statement[split + 1:]))
        else:
            instances.append(parse_instance(statement))
    if module is None:
        raise NetlistError("no module found")
    if not closed:
        raise NetlistError(f"module {module} has no endmodule")
    return module, ports, instances, assigns


# CLOCK TRACE
class ClockTree:
    def __init__(self, ports, instances, assigns):
        self.ports = ports
        self.cells = {}
        self.drivers = defaultdict(list)
        self.alias = {}
        for target, source in assigns:
            target_net, source_net = net_name(target), net_name(source)
            if target_net is None:
                continue
            if source_net is None:
                self.drivers[target_net].append(("assign", render(source)))
            else:
                self.alias[target_net] = source_net
        for cell, name, pins in instances:
            self.cells[name] = (cell, pins)
            for pin, expression in pins.items():
                net = net_name(expression)
                if net is not None and pin in OUTPUT_PINS:
                    self.drivers[net].append((name, pin))
        self.cache = {}

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise NetlistError(f"assign loop through net {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def driver_step(self, net):
        """The gate driving a net (or None) and the net above it, or an error for a net that ends the walk."""
        if self.ports.get(net) == "input":
            if net == CLOCK_PORT:
                return None, None, None
            return None, None, f"reaches input port {net}, not {CLOCK_PORT}"
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None, None, f"net {net} has {len(drivers)} drivers"
        name, pin = drivers[0]
        if name == "assign":
            return None, None, f"net {net} is driven by an expression ({pin})"
        cell, pins = self.cells[name]
        if cell.startswith(GATE_CELLS) and pin == "GCLK":
            gate, upstream = name, pins.get("CLK")
        elif cell.startswith(TRANSPARENT_CELLS):
            gate, upstream = None, pins.get("A")
        else:
            return None, None, f"net {net} is driven by {name} ({cell}.{pin}), not a buffer, inverter or gate"
        upstream = net_name(upstream) if upstream else None
        if upstream is None:
            return None, None, f"{name} ({cell}) has no single-net clock input"
        return gate, self.resolve(upstream), None

    def trace(self, net):
        """Gates between a clock net and the clock port, nearest first, and an error or None."""
        start = net = self.resolve(net)
        path = []
        on_path = set()
        while net not in self.cache:
            gate, upstream, error = self.driver_step(net)
            if upstream is None:
                self.cache[net] = ((), error)
                break
            path.append((net, gate))
            on_path.add(net)
            if upstream in on_path:
                self.cache[upstream] = ((), f"clock loop through net {upstream}")
            net = upstream

        result = self.cache[net]
        for seen, gate in reversed(path):
            result = (((gate,) if gate else ()) + result[0], result[1])
            self.cache[seen] = result
        return self.cache[start]


# NAMES
def unit_of(name):
    if "." not in name:
        return "top"
    return re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])


def register_of(name):
    base = name.split("$", 1)[0]
    head, _, leaf = base.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return f"{head}.{leaf}" if head else leaf


def enable_kind(name):
    # The synthesized name ends in the flop primitive that the register became
    kind = name.rpartition("$_")[2].rstrip("_")
    if not kind or kind == name:
        return "unknown"
    return "enable" if "E" in kind.split("_")[0] else "no enable"


def reason_for(register):
    for pattern, reason in REASONS:
        if fnmatch.fnmatchcase(register, pattern):
            return reason
    return "no reason recorded"


# CELLS
def classify(instances):
    flops = []
    gates = []
    srams = []
    spares = []
    for cell, name, pins in instances:
        # Spare flops of the 1.2 GHz grade (flow/hooks/spares.tcl) hold no design state
        if name.startswith(SPARE_PREFIX):
            if "CLK" in pins:
                spares.append(name)
        elif cell.startswith(GATE_CELLS):
            gates.append(name)
        elif cell.startswith(SRAM_CELLS):
            srams.append((name, cell, pins.get("clk")))
        elif "CLK" in pins:
            flops.append((name, cell, pins["CLK"]))
    return flops, gates, srams, spares


def main():
    parser = argparse.ArgumentParser(description="Clock gating share of a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-share", type=float, default=MIN_SHARE_PCT, help="gated share floor in percent")
    arguments = parser.parse_args()

    try:
        module, ports, instances, assigns = parse_netlist(arguments.netlist)
    except (OSError, NetlistError, ValueError) as error:
        message = f"cannot read {arguments.netlist}: {error}"
        with open(arguments.out, "w") as handle:
            handle.write(f"Clock gating\n\nErrors\n\n{message}\n")
        print(f"clock_gating: {message}")
        print(f"clock_gating: FAIL (report {arguments.out})")
        return 1
    tree = ClockTree(ports, instances, assigns)
    flops, gates, srams, spares = classify(instances)

    errors = []
    if not flops:
        errors.append("no flops found")
    if not gates:
        errors.append("no clock gates found")
    if CLOCK_PORT not in ports:
        errors.append(f"no {CLOCK_PORT} port")

    # TRACE
    behind = {}
    for name, cell, expression in flops + [(name, cell, pin) for name, cell, pin in srams]:
        net = net_name(expression) if expression else None
        if net is None:
            errors.append(f"{name}: clock pin is not connected to a single net")
            continue
        chain, error = tree.trace(net)
        if error:
            errors.append(f"{name}: clock does not trace to {CLOCK_PORT}: {error}")
            continue
        behind[name] = chain

    # COUNTS
    traced_flops = [(name, cell) for name, cell, _ in flops if name in behind]
    gated = [name for name, _ in traced_flops if behind[name]]
    axi_only = [name for name, _ in traced_flops if behind[name] == (AXI_GATE,)]
    enable_gated = [name for name, _ in traced_flops if any(gate != AXI_GATE for gate in behind[name])]
    ungated = [name for name, _ in traced_flops if not behind[name]]
    share = 100.0 * len(gated) / len(flops) if flops else 0.0
    enable_share = 100.0 * len(enable_gated) / len(flops) if flops else 0.0
    other_gates = [gate for gate in gates if gate != AXI_GATE]
    used_gates = {gate for chain in behind.values() for gate in chain}
    idle_gates = sorted(set(gates) - used_gates)
    depth = Counter(len(behind[name]) for name, _ in traced_flops)
    if AXI_GATE not in gates:
        errors.append(f"AXI clock gate {AXI_GATE} not found")
    if flops and share < arguments.min_share:
        errors.append(f"gated share {share:.1f}% is below the floor of {arguments.min_share:.1f}%")

    # UNGATED GROUPS
    groups = defaultdict(list)
    for name in ungated:
        groups[(unit_of(name), register_of(name))].append(name)
    by_unit = Counter(unit_of(name) for name in ungated)

    lines = []
    lines.append(f"Clock gating of {module} ({arguments.netlist})")
    lines.append("")
    lines.append("Summary")
    lines.append("")
    rows = [
        ("clock gates (ICG cells)", f"{len(gates)}"),
        (f"  AXI clock gate {AXI_GATE}", f"{1 if AXI_GATE in gates else 0}"),
        ("  enable gates from synthesis", f"{len(other_gates)}"),
        ("  gates driving no flop or SRAM", f"{len(idle_gates)}"),
        ("flops", f"{len(flops)}"),
        ("flops behind at least one gate", f"{len(gated)} ({share:.1f}%)"),
        ("flops behind an enable gate", f"{len(enable_gated)} ({enable_share:.1f}%)"),
        ("flops behind the AXI gate only", f"{len(axi_only)}"),
        ("ungated flops", f"{len(ungated)}"),
        ("untraced clock pins", f"{sum(1 for name, _, _ in flops + srams if name not in behind)}"),
        ("gated share floor", f"{arguments.min_share:.1f}%"),
        ("spare flops, not counted", f"{len(spares)}"),
    ]
    width = max(len(label) for label, _ in rows)
    lines += [f"{label:<{width}}  {value}" for label, value in rows]
    lines.append("")
    lines.append("Flops by number of gates on the clock path")
    lines.append("")
    lines += [f"{count} gate(s)  {depth[count]}" for count in sorted(depth)]

    lines.append("")
    lines.append("Ungated flops by unit")
    lines.append("")
    lines.append(f"{'unit':<16} {'flops':>6}")
    for unit, count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"{unit:<16} {count:>6}")

    by_reason = Counter()
    for (unit, register), names in groups.items():
        by_reason[(unit, reason_for(register))] += len(names)
    lines.append("")
    lines.append("Ungated flops by unit and reason")
    lines.append("")
    lines.append(f"{'unit':<16} {'flops':>6}  reason")
    for (unit, reason), count in sorted(by_reason.items(), key=lambda item: (-by_unit[item[0][0]], item[0][0], -item[1])):
        lines.append(f"{unit:<16} {count:>6}  {reason}")

    lines.append("")
    lines.append("Ungated registers and reasons")
    lines.append("")
    lines.append(f"{'register':<40} {'bits':>5}  {'kind':<10} reason")
    for (unit, register), names in sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]), item[0][1])):
        kinds = sorted({enable_kind(name) for name in names})
        lines.append(f"{register:<40} {len(names):>5}  {'/'.join(kinds):<10} {reason_for(register)}")

    lines.append("")
    lines.append("SRAM clock pins")
    lines.append("")
    for name, cell, _ in sorted(srams):
        if name in behind:
            state = "gated by " + ", ".join(behind[name]) if behind[name] else "ungated"
        else:
            state = "not traced"
        lines.append(f"{name:<32} {cell:<18} {state}")

    if idle_gates:
        lines.append("")
        lines.append("Gates driving no flop or SRAM")
        lines.append("")
        lines += idle_gates

    if errors:
        lines.append("")
        lines.append("Errors")
        lines.append("")
        lines += errors

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    srams_gated = sum(1 for name, _, _ in srams if behind.get(name))
    print(f"clock_gating: {len(gates)} gates ({len(other_gates)} enable gates and the AXI gate), {len(flops)} flops"
          + (f", and {len(spares)} spare flops not counted" if spares else ""))
    print(f"clock_gating: {len(gated)} flops gated ({share:.1f}%), {len(axi_only)} behind the AXI gate only, "
          f"{len(ungated)} ungated, {len(flops) - len(traced_flops)} untraced")
    print(f"clock_gating: SRAM clocks gated {srams_gated} of {len(srams)}")
    if ungated:
        print("clock_gating: ungated by unit: " + ", ".join(f"{unit} {count}" for unit, count in by_unit.most_common()))
    reasons = Counter()
    for (unit, register), names in groups.items():
        reasons[reason_for(register)] += len(names)
    for reason, count in reasons.most_common():
        print(f"clock_gating: ungated, {reason}: {count}")
    for error in errors[:10]:
        print(f"clock_gating: {error}")
    if len(errors) > 10:
        print(f"clock_gating: ... {len(errors) - 10} more errors in {arguments.out}")
    print(f"clock_gating: {'FAIL' if errors else 'PASS'} (report {arguments.out})")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
