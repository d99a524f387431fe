"""Derives the ECO's edit list: the patched RTL's netlist against the routed one, register by register.

Each register whose next state differs gets the fan-in cone of its D pin from
the new netlist, cut wherever a net of the cone equals a net of the routed
netlist (or its complement). Random patterns propose each cut, and z3 proves
it over the cones down to registers, macros and ports. Where one gate on the
old D and one routed net gives the new function, proved the same way, that
gate is the whole patch. The routed gates that then drive nothing are
removed. The equivalence check of the patched layout decides in the end.
"""
import argparse
import json
import random
import re
import sys
import time

from compare import HELD, compare_points
from netlist import Cones, Netlist, Query, Simulator, read_liberty

BUFFER_PREFIXES = ("BUF", "HB")
PREFIX = "eco1_"
CUT_TRIES = 8


def net_index(netlist, simulator):
    """Value -> a routed net that carries it. Clock nets, gated clocks and constants are left out."""
    index = {}
    clock_nets = set()
    for instance in netlist.instances.values():
        if instance.cell.kind in ("flop", "scan_flop", "gate", "latch", "macro"):
            for pin in ("CLK", "GCLK", "clk"):
                if instance.pins.get(pin):
                    clock_nets.add(instance.pins[pin])
    for net in simulator.drivers:
        if net in clock_nets or net.startswith("clknet") or net not in simulator.values:
            continue
        driver = simulator.drivers[net][0]
        if driver.cell.kind in ("gate", "tie"):
            continue
        index.setdefault(simulator.values[net], []).append((driver.cell.name.startswith(BUFFER_PREFIXES), net))
    # nets on logic ahead of buffers, so the cut sits on logic
    return {value: [net for _, net in sorted(nets)] for value, nets in index.items()}


GATES = (("OR2x2_ASAP7_75t_L", lambda old, x, mask: old | x),
         ("AND2x2_ASAP7_75t_L", lambda old, x, mask: old & x),
         ("XOR2x2_ASAP7_75t_L", lambda old, x, mask: old ^ x))


GATE_SMT = {"OR2x2_ASAP7_75t_L": "or", "AND2x2_ASAP7_75t_L": "and", "XOR2x2_ASAP7_75t_L": "xor"}
ONE_GATE_TRIES = 20


def one_gate(sim_old, old_net, wanted, index, mask, added, new_nets, cones, log):
    """new = GATE(old, x) for a routed net x, with the old function kept as one input, once proved."""
    cones_new, new_net, cones_old = cones
    old = sim_old.values[old_net]
    if old == wanted:
        raise SystemExit(f"{old_net} already has the new function")
    for cell, function in GATES:
        found = [(bin(value).count("1"), net) for value, nets in index.items() if function(old, value, mask) == wanted
                 for net in nets if net != old_net]
        # the nets that toggle least beyond what is needed first: the narrowest condition
        for _, candidate in sorted(found)[:ONE_GATE_TRIES]:
            query = Query()
            target = query.term(cones_new, new_net)
            kept = query.term(cones_old, old_net)
            other = query.term(cones_old, candidate)
            if not query.holds(f"(= {target} ({GATE_SMT[cell]} {kept} {other}))"):
                log.append(f"one gate refused: {cell} of {old_net} and {candidate}, not in the proof")
                continue
            name = f"{PREFIX}{len(added)}"
            output = f"{PREFIX}net_{len(new_nets)}"
            new_nets[output] = name
            added[name] = {"cell": cell, "pins": {"A": old_net, "B": candidate, "Y": output}, "from": "one gate"}
            return output
    return None


def two_gates(sim_old, old_net, wanted, index, mask, added, new_nets, inverters, cones, log, new_signals):
    """new = OR(old, AND(x, y)), y a register or input that the new cone reaches and the old one doesn't,
    x a routed net, once proved. y may need an inverter."""
    cones_new, new_net, cones_old = cones
    old = sim_old.values[old_net]
    if (wanted & ~old & mask) == 0 or (old & ~wanted & mask):
        return None
    for signal_net in new_signals:
        for inverted in (False, True):
            y = sim_old.values[signal_net] ^ (mask if inverted else 0)
            care = y & ~old & mask
            if (wanted ^ old) & ~care & mask:
                continue
            found = [(bin(value).count("1"), net) for value, nets in index.items() if value & care == wanted & care
                     for net in nets if net != old_net]
            for _, candidate in sorted(found)[:ONE_GATE_TRIES]:
                query = Query()
                target = query.term(cones_new, new_net)
                kept = query.term(cones_old, old_net)
                other = query.term(cones_old, candidate)
                signal = query.term(cones_old, signal_net)
                if inverted:
                    signal = f"(not {signal})"
                if not query.holds(f"(= {target} (or {kept} (and {other} {signal})))"):
                    log.append(f"two gates refused: OR of {old_net} and AND of {candidate}, {signal_net}, not in the proof")
                    continue
                if inverted:
                    name = f"{PREFIX}inv_{len(inverters)}"
                    output = f"{PREFIX}net_{len(new_nets)}"
                    new_nets[output] = name
                    inverters[name] = {"cell": "INVx1_ASAP7_75t_L", "pins": {"A": signal_net, "Y": output},
                                       "from": "two gates"}
                    signal_net = output
                name = f"{PREFIX}{len(added)}"
                term = f"{PREFIX}net_{len(new_nets)}"
                new_nets[term] = name
                added[name] = {"cell": "AND2x2_ASAP7_75t_L", "pins": {"A": candidate, "B": signal_net, "Y": term},
                               "from": "two gates"}
                name = f"{PREFIX}{len(added)}"
                output = f"{PREFIX}net_{len(new_nets)}"
                new_nets[output] = name
                added[name] = {"cell": "OR2x2_ASAP7_75t_L", "pins": {"A": old_net, "B": term, "Y": output},
                               "from": "two gates"}
                return output
    return None


def new_signal_nets(new, old, sim_new, sim_old, new_d, old_d):
    """Routed nets of the registers and inputs that the new D cone reaches and the old one doesn't."""
    reached = support(new, sim_new.drivers, new_d, {}) - support(old, sim_old.drivers, old_d, {})
    nets = []
    for item in sorted(reached, key=str):
        if isinstance(item, tuple):
            nets.append(item[1])
            continue
        instance = old.instances.get(item)
        if instance is None:
            continue
        nets += [instance.pins[pin] for pin in instance.cell.outputs if instance.pins.get(pin)]
    return nets


def loads_of(netlist):
    loads = {}
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            if net is None:
                continue
            base = pin.split("[")[0]
            if base in instance.cell.outputs or base.endswith("_out"):
                continue
            loads.setdefault(net, []).append((instance, pin))
    return loads


def same_function(cones_new, net, cones_old, other, inverted=False):
    query = Query()
    left = query.term(cones_new, net)
    right = query.term(cones_old, other)
    return query.holds(f"(= {left} (not {right}))" if inverted else f"(= {left} {right})")


def support(netlist, drivers, net, memo):
    """Registers, macros and inputs in the fan-in cone of a net, by name."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = drivers.get(current)
        if driver is None:
            base = current.split("[")[0]
            memo[current] = frozenset() if base in HELD or current.startswith("1'b") else frozenset([("in", current)])
            stack.pop()
            continue
        instance, pin = driver
        if instance.cell.kind in ("flop", "scan_flop", "latch", "macro", "gate"):
            memo[current] = frozenset([instance.name])
            stack.pop()
            continue
        inputs = [instance.pins.get(name) for name in instance.cell.inputs if instance.pins.get(name)]
        missing = [name for name in inputs if name not in memo]
        if missing:
            stack.extend(missing)
            continue
        stack.pop()
        memo[current] = frozenset().union(*(memo[name] for name in inputs))
    return memo[net]


def clock_enable_nets(drivers, instance):
    """ENA and SE nets of the clock gates between a register's clock pin and the root."""
    nets = []
    net = instance.pins.get("CLK")
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            break
        source, _ = driver
        if source.cell.kind == "gate":
            nets += [source.pins[pin] for pin in ("ENA", "SE") if source.pins.get(pin)]
            net = source.pins.get("CLK")
        elif len(source.cell.inputs) == 1:
            net = source.pins.get(source.cell.inputs[0])
        else:
            break
    return nets


def next_state_term(query, cones, drivers, instance):
    pins = instance.pins
    data = query.term(cones, pins["D"])
    if instance.cell.kind == "scan_flop":
        data = f"(ite {query.term(cones, pins['SE'])} {query.term(cones, pins['SI'])} {data})"
    enables = [query.term(cones, net) for net in clock_enable_nets(drivers, instance)]
    if not enables:
        return data
    enable = enables[0] if len(enables) == 1 else f"(or {' '.join(enables)})"
    return f"(ite {enable} {data} {query.shared(('reg', instance.name))})"


def counterexample(query, formula, z3="z3", timeout=120):
    """Values of the shared variables where the formula is false; None once z3 proves it."""
    import subprocess
    text = "\n".join([f"(declare-const {name} Bool)" for name in query.names.values()] + query.lines)
    text += f"\n(assert (not {formula}))\n(check-sat)\n(get-model)\n"
    result = subprocess.run([z3, "-in", f"-T:{timeout}"], input=text, capture_output=True, text=True)
    verdict = result.stdout.split("\n", 1)[0].strip()
    if verdict == "unsat":
        return None
    if verdict != "sat":
        raise SystemExit(f"z3 gave no answer ({verdict or result.stderr.strip()})")
    keys = {name: key for key, name in query.names.items()}
    values = {}
    for name, value in re.findall(r"\(define-fun (v\d+) \(\) Bool\s+(true|false)\)", result.stdout):
        values[keys[name]] = value == "true"
    return values


def rare_differences(new, old, sim_new, sim_old, differ):
    """Registers whose D cone reaches other registers or inputs than before, with z3's counterexample where
    their next state differs.

    Random words miss a difference that needs many bits at once, such as a
    decoded address with a state and two resets."""
    cones_new = Cones(new, sim_new.drivers, "n", HELD)
    cones_old = Cones(old, sim_old.drivers, "o", HELD)
    memo_new, memo_old = {}, {}
    found = []
    known = {name for _, name in differ}
    for name, instance in new.instances.items():
        if instance.cell.kind not in ("flop", "scan_flop") or name in known:
            continue
        partner = old.instances[name]
        if support(new, sim_new.drivers, instance.pins["D"], memo_new) == \
                support(old, sim_old.drivers, partner.pins["D"], memo_old):
            continue
        query = Query()
        left = next_state_term(query, cones_new, sim_new.drivers, instance)
        right = next_state_term(query, cones_old, sim_old.drivers, partner)
        values = counterexample(query, f"(= {left} {right})")
        if values is not None:
            found.append((name, values))
    return found


def add_patterns(seeds, width, examples, lanes=8):
    """Writes each counterexample into lanes of its own at the top of every free word."""
    for number, (_, values) in enumerate(examples):
        low = width - (number + 1) * lanes
        if low < width // 2:
            raise SystemExit("too many counterexamples for the words")
        field = ((1 << lanes) - 1) << low
        for key, value in values.items():
            if key in seeds:
                seeds[key] = (seeds[key] & ~field) | (field if value else 0)

def derive(new, old, sim_new, sim_old, registers, log):
    index = net_index(old, sim_old)
    mask = sim_new.mask
    cones_new = Cones(new, sim_new.drivers, "n", HELD)
    cones_old = Cones(old, sim_old.drivers, "o", HELD)
    old_loads = loads_of(old)
    added, new_nets, inverters, reconnect = {}, {}, {}, []
    mapped = {}         # net of the new netlist -> net in the patched layout

    def map_net(net):
        if net in mapped:
            return mapped[net]
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"a constant reaches the patch cone at {net}")
        value = sim_new.values[net]
        for other in index.get(value, [])[:CUT_TRIES]:
            if same_function(cones_new, net, cones_old, other):
                mapped[net] = other
                return other
            log.append(f"cut refused: {net} matched {other} on every pattern, but not in the proof")
        source = None
        for other in index.get(mask ^ value, [])[:CUT_TRIES]:
            if same_function(cones_new, net, cones_old, other, True):
                source = other
                break
            log.append(f"cut refused: {net} matched the complement of {other}, but not in the proof")
        if source is not None:
            name = f"{PREFIX}inv_{len(inverters)}"
            output = f"{PREFIX}net_{len(new_nets)}"
            new_nets[output] = name
            inverters[name] = {"cell": "INVx1_ASAP7_75t_L", "pins": {"A": source, "Y": output}}
            mapped[net] = output
            return output
        driver = sim_new.drivers.get(net)
        if driver is None or driver[0].cell.kind not in ("logic",):
            raise SystemExit(f"net {net} of the new netlist has no partner and no logic driver")
        instance, pin = driver
        name = f"{PREFIX}{len(added)}"
        output = f"{PREFIX}net_{len(new_nets)}"
        new_nets[output] = name
        mapped[net] = output
        pins = {pin: output}
        added[name] = {"cell": instance.cell.name, "pins": pins, "from": instance.name}
        for input_pin in instance.cell.inputs:
            if instance.pins.get(input_pin) is not None:
                pins[input_pin] = map_net(instance.pins[input_pin])
        return output

    for register in registers:
        instance = new.instances[register]
        partner = old.instances[register]
        if sim_new.values[instance.pins["D"]] == sim_old.values[partner.pins["D"]]:
            raise SystemExit(f"{register}: its D is unchanged, so its clock enable differs, which this script does not patch")
        # Hold buffers in front of D stay in the path: the patch drives the first of them.
        pin_owner, pin_name = partner, "D"
        net = partner.pins["D"]
        while True:
            driver = sim_old.drivers.get(net)
            if driver is None or not driver[0].cell.name.startswith(BUFFER_PREFIXES) or len(old_loads.get(net, [])) != 1:
                break
            pin_owner, pin_name = driver[0], driver[0].cell.inputs[0]
            net = driver[0].pins[pin_name]

        # One gate on the old function and one routed net, where one serves; else the new cone
        source = one_gate(sim_old, net, sim_new.values[instance.pins["D"]], index, mask, added, new_nets,
                          (cones_new, instance.pins["D"], cones_old), log)
        if source is None:
            signals = new_signal_nets(new, old, sim_new, sim_old, instance.pins["D"], net)
            source = two_gates(sim_old, net, sim_new.values[instance.pins["D"]], index, mask, added, new_nets,
                               inverters, (cones_new, instance.pins["D"], cones_old), log, signals)
        if source is None:
            source = map_net(instance.pins["D"])
        reconnect.append({"instance": pin_owner.name, "pin": pin_name, "from": net, "to": source, "register": register})

    # Routed gates that drive nothing once the pins are moved
    removed = []
    moved = {(item["instance"], item["pin"]) for item in reconnect}
    remaining = {net: [(i.name, p) for i, p in loads if (i.name, p) not in moved] for net, loads in old_loads.items()}
    used_nets = {net for cell in list(added.values()) + list(inverters.values()) for net in cell["pins"].values()}
    work = [item["from"] for item in reconnect]
    while work:
        net = work.pop()
        if remaining.get(net) or net in used_nets or net in old.outputs:
            continue
        driver = sim_old.drivers.get(net)
        if driver is None or driver[0].cell.kind != "logic" or driver[0].name in removed:
            continue
        instance = driver[0]
        if any(remaining.get(instance.pins.get(pin)) or instance.pins.get(pin) in used_nets
               for pin in instance.cell.outputs if instance.pins.get(pin)):
            continue
        removed.append(instance.name)
        for pin in instance.cell.inputs:
            upstream = instance.pins.get(pin)
            if upstream is None:
                continue
            remaining[upstream] = [(name, p) for name, p in remaining.get(upstream, []) if name != instance.name]
            work.append(upstream)
    return {"added": {**added, **inverters}, "nets": sorted(new_nets), "reconnect": reconnect,
            "removed": [{"instance": name, "cell": old.instances[name].cell.name} for name in removed]}


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(edits, path):
    """Edit list as Tcl lists. Names stay as netlists print them; the stage looks them up in the database."""
    with open(path, "w") as handle:
        handle.write("# Generated by eco/derive_patch.py from the patched RTL's netlist; do not edit.\n")
        handle.write("set eco_nets {" + " ".join(tcl_word(net) for net in edits["nets"]) + "}\n")
        handle.write("set eco_cells {\n")
        for name, cell in edits["added"].items():
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"  {{{name} {cell['cell']} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_moves {\n")
        for item in edits["reconnect"]:
            handle.write(f"  {{{tcl_word(item['instance'])} {item['pin']} {tcl_word(item['from'])} {tcl_word(item['to'])}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {" + " ".join(tcl_word(item["instance"]) for item in edits["removed"]) + "}\n")


def main():
    global PREFIX
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed start database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--words", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--tcl", help="the same list as Tcl data, for the layout's ECO stage")
    parser.add_argument("--prefix", default=PREFIX, help="names of the new cells and nets")
    parser.add_argument("--spares", help="name prefix of the routed netlist's spare cells, which take no part")
    args = parser.parse_args()
    PREFIX = args.prefix

    random.seed(args.seed)
    start = time.time()
    cells = read_liberty(args.lib)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
    if args.spares:
        spares = [name for name in old.instances if name.startswith(args.spares)]
        for name in spares:
            del old.instances[name]
        print(f"derive: {len(spares)} spare cells of the routed netlist left out")
    seeds = {}
    sim_new = Simulator(new, args.words, seeds, HELD)
    sim_old = Simulator(old, args.words, seeds, HELD)
    sim_new.run()
    sim_old.run()
    differ, unpaired = compare_points(new, old, sim_new, sim_old)
    if unpaired:
        for kind, name in unpaired:
            print(f"no partner: {kind} {name}")
        return 1
    examples = rare_differences(new, old, sim_new, sim_old, differ)
    if examples:
        for name, _ in examples:
            print(f"derive: {name} differs where the random words did not reach; z3's counterexample added")
        add_patterns(seeds, args.words, examples)
        sim_new = Simulator(new, args.words, seeds, HELD)
        sim_old = Simulator(old, args.words, seeds, HELD)
        sim_new.run()
        sim_old.run()
        differ, unpaired = compare_points(new, old, sim_new, sim_old)
        missed = {name for name, _ in examples} - {name for _, name in differ}
        if missed:
            raise SystemExit(f"counterexamples not seen in simulation: {' '.join(sorted(missed))}")
    other = [(kind, name) for kind, name in differ if kind != "register"]
    if other:
        for kind, name in other:
            print(f"differs, not a register: {kind} {name}")
        return 1
    registers = [name for _, name in differ]
    log = []
    edits = derive(new, old, sim_new, sim_old, registers, log)
    edits["refused"] = log
    edits["registers"] = registers
    edits["patterns"] = args.words
    json.dump(edits, open(args.out, "w"), indent=1)
    if args.tcl:
        write_tcl(edits, args.tcl)

    print(f"derive: {len(registers)} registers differ ({args.words} patterns, {time.time() - start:.0f} s)")
    for name in registers:
        print(f"  register {name}")
    print(f"  cells added {len(edits['added'])}, removed {len(edits['removed'])}, pins moved {len(edits['reconnect'])}")
    for name, cell in edits["added"].items():
        pins = ", ".join(f"{pin}={net}" for pin, net in sorted(cell["pins"].items()))
        print(f"  add {name} {cell['cell']} ({pins})")
    for item in edits["reconnect"]:
        print(f"  move {item['instance']}/{item['pin']}: {item['from']} -> {item['to']}")
    for item in edits["removed"]:
        print(f"  remove {item['instance']} {item['cell']}")
    for line in log:
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
