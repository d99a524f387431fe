"""Compares two flat netlists register by register on random words, and lists the points that differ."""
import argparse
import json
import random
import sys
import time

from netlist import Netlist, Simulator, read_liberty

HELD = {"scan_en": 0, "test_mode": 0}
UNCOMPARED_OUTPUTS = ("scan_out",)


def compare_points(new, old, sim_new, sim_old):
    """Registers, macro inputs and outputs of new whose function differs in old, and those without partner."""
    differ, unpaired = [], []
    for name, instance in new.instances.items():
        if instance.cell.kind in ("flop", "scan_flop"):
            partner = old.instances.get(name)
            if partner is None or partner.cell.kind not in ("flop", "scan_flop"):
                unpaired.append(("register", name))
            elif sim_new.next_state(instance) != sim_old.next_state(partner):
                differ.append(("register", name))
        elif instance.cell.kind == "macro":
            partner = old.instances.get(name)
            if partner is None:
                unpaired.append(("macro", name))
                continue
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base.endswith("_out") or base == "clk" or net is None:
                    continue
                if sim_new.values[net] != sim_old.values.get(partner.pins.get(pin)):
                    differ.append(("macro_pin", f"{name}/{pin}"))
    for net in new.outputs:
        if net.split("[")[0] in UNCOMPARED_OUTPUTS:
            continue
        if sim_new.values.get(net) != sim_old.values.get(net):
            differ.append(("output", net))
    for name, instance in old.instances.items():
        if instance.cell.kind in ("flop", "scan_flop") and name not in new.instances:
            unpaired.append(("register of the start only", name))
    return differ, unpaired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--old", required=True, help="netlist of the start database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--words", type=int, default=4096, help="random patterns, one bit each")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--json", help="writes the points that differ")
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
    print(f"compare: {len(new.instances)} and {len(old.instances)} instances, {args.words} patterns, "
          f"{time.time() - start:.0f} s")
    for kind, name in differ:
        print(f"differs: {kind} {name}")
    for kind, name in unpaired:
        print(f"no partner: {kind} {name}")
    if args.json:
        json.dump({"differ": differ, "unpaired": unpaired}, open(args.json, "w"), indent=1)
    return 0 if not unpaired else 1


if __name__ == "__main__":
    sys.exit(main())
