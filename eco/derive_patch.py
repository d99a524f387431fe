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
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed start database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--words", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="edit list (JSON)")
    parser.add_argument("--tcl", help="the same list as Tcl data, for the layout's ECO stage")
    args = parser.parse_args()

    random.seed(args.seed)
    start = time.time()
    cells = read_liberty(args.lib)
    new = Netlist(args.new, cells)
    old = Netlist(args.old, cells)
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
