"""Maps the edit list of a metal-only ECO onto the spare cells of the routed layout.

Each new gate takes the free spare nearest to the drivers of the routed nets
that it joins, among those whose Liberty function computes it,
with its inputs permuted, repeated or left on the cluster's tie, or else two
spares of one cluster. The spares are found in the routed DEF by name and by
their connections: a spare is free while its output is open and every input
is on the tie net of its cluster.
"""
import argparse
import itertools
import json
import re
import sys

from netlist import compile_function, read_liberty

SPARE_RE = re.compile(r"^spare_(\d+)_")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (master, x, y in microns) and nets (pins) of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        components[unescape(name)] = (master, int(x) / units, int(y) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in section.split(";")[:-1]:
        match = re.search(r"-\s+(\S+)", block)
        if not match:
            continue
        pins = [(unescape(component), pin) for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block[:block.find("+")]
                                                                            if "+" in block else block)]
        nets[unescape(match.group(1))] = pins
    return components, nets


def truth_table(cell, pin, order):
    """Output of a cell pin over the inputs named in order, as a word of 2**len(order) bits."""
    size = 1 << len(order)
    mask = (1 << size) - 1
    words = {name: sum(1 << row for row in range(size) if row >> index & 1) for index, name in enumerate(order)}
    return compile_function(cell.outputs[pin])(words, mask) & mask


def input_words(count):
    size = 1 << count
    return [sum(1 << row for row in range(size) if row >> index & 1) for index in range(count)], (1 << size) - 1


def one_cell(cells, masters, wanted, count):
    """(master, {pin: input index or None for the tie}) whose output is the wanted word."""
    words, mask = input_words(count)
    for master in masters:
        cell = cells[master]
        output = next(iter(cell.outputs))
        function = compile_function(cell.outputs[output])
        for choice in itertools.product(range(-1, count), repeat=len(cell.inputs)):
            values = {pin: (words[index] if index >= 0 else 0) for pin, index in zip(cell.inputs, choice)}
            if function(values, mask) & mask == wanted:
                return [(master, output, {pin: (index if index >= 0 else None) for pin, index in zip(cell.inputs, choice)})]
    return None


def two_cells(cells, masters, wanted, count):
    """A first spare on the inputs feeding one pin of a second; None where no pair computes the word."""
    words, mask = input_words(count)
    for first, second in itertools.product(masters, repeat=2):
        first_cell, second_cell = cells[first], cells[second]
        first_out = next(iter(first_cell.outputs))
        second_out = next(iter(second_cell.outputs))
        first_function = compile_function(first_cell.outputs[first_out])
        second_function = compile_function(second_cell.outputs[second_out])
        for first_choice in itertools.product(range(-1, count), repeat=len(first_cell.inputs)):
            first_values = {pin: (words[index] if index >= 0 else 0) for pin, index in zip(first_cell.inputs, first_choice)}
            middle = first_function(first_values, mask) & mask
            # the second spare's inputs: -2 is the first spare's output
            for second_choice in itertools.product(range(-2, count), repeat=len(second_cell.inputs)):
                if -2 not in second_choice:
                    continue
                values = {pin: (middle if index == -2 else words[index] if index >= 0 else 0)
                          for pin, index in zip(second_cell.inputs, second_choice)}
                if second_function(values, mask) & mask == wanted:
                    return [(first, first_out, {pin: (index if index >= 0 else None)
                                                for pin, index in zip(first_cell.inputs, first_choice)}),
                            (second, second_out, {pin: ("first" if index == -2 else index if index >= 0 else None)
                                                  for pin, index in zip(second_cell.inputs, second_choice)})]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edit list of the ECO (JSON)")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="names of the new nets")
    parser.add_argument("--out", required=True, help="the mapping (JSON)")
    parser.add_argument("--tcl", required=True, help="the same as Tcl data, for the ECO stage")
    args = parser.parse_args()

    edits = json.load(open(args.edits))
    if edits["removed"]:
        raise SystemExit("a metal-only ECO removes no cell: " + " ".join(item["instance"] for item in edits["removed"]))
    cells = read_liberty(args.lib)
    components, nets = read_def(args.def_path)

    # SPARES AND THEIR STATE
    clusters = {}
    pin_net = {}
    for net, pins in nets.items():
        for component, pin in pins:
            pin_net[(component, pin)] = net
    for name, (master, x, y) in components.items():
        match = SPARE_RE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    free = {}
    ties = {}
    for cluster, names in sorted(clusters.items()):
        tie = [name for name in names if cells[components[name][0]].kind == "tie"]
        if len(tie) != 1:
            raise SystemExit(f"spare cluster {cluster} has {len(tie)} tie cells")
        tie_pin = next(iter(cells[components[tie[0]][0]].outputs))
        ties[cluster] = pin_net.get((tie[0], tie_pin))
        if ties[cluster] is None:
            raise SystemExit(f"tie of spare cluster {cluster} drives no net")
        for name in names:
            cell = cells[components[name][0]]
            if cell.kind != "logic":
                continue
            open_output = all((name, pin) not in pin_net for pin in cell.outputs)
            tied = all(pin_net.get((name, pin)) == ties[cluster] for pin in cell.inputs)
            if open_output and tied:
                free[name] = cluster
    masters = sorted({components[name][0] for name in free}, key=lambda master: (len(cells[master].inputs), master))
    print(f"spares: {len(free)} free gates in {len(clusters)} clusters, masters {' '.join(masters)}")

    # POSITIONS
    def driver_position(net):
        for component, pin in nets.get(net, []):
            if component in components and pin in cells.get(components[component][0], None).outputs:
                return components[component][1:]
        return None

    added = edits["added"]
    output_of = {gate: cell["pins"][next(pin for pin in cell["pins"] if pin in cells[cell["cell"]].outputs)]
                 for gate, cell in added.items()}
    gate_of_net = {net: gate for gate, net in output_of.items()}
    loads = {}
    for gate, cell in added.items():
        for pin, net in cell["pins"].items():
            if pin in cells[cell["cell"]].inputs:
                loads.setdefault(net, []).append(("gate", gate))
    for item in edits["reconnect"]:
        loads.setdefault(item["to"], []).append(("pin", item["instance"]))

    def sinks(net, seen=None):
        """Start-layout cells that the net reaches through new gates."""
        seen = seen or set()
        found = []
        for kind, name in loads.get(net, []):
            if kind == "pin":
                found.append(components[name][1:])
            elif name not in seen:
                seen.add(name)
                found += sinks(output_of[name], seen)
        return found

    # Gates in order of their inputs
    order, done = [], set()
    while len(order) < len(added):
        ready = [gate for gate in sorted(added) if gate not in done
                 and all(gate_of_net.get(net) in done or net not in gate_of_net
                         for pin, net in added[gate]["pins"].items() if pin in cells[added[gate]["cell"]].inputs)]
        if not ready:
            raise SystemExit("the new gates form a loop")
        order += ready
        done.update(ready)

    # MAPPING
    placed = {}
    mapping = []
    new_nets = []
    serial = max([int(net[len(args.prefix) + 4:]) for net in edits["nets"] if net.startswith(args.prefix + "net_")] + [-1]) + 1
    for gate in order:
        cell = added[gate]
        original = cells[cell["cell"]]
        inputs = [pin for pin in original.inputs if pin in cell["pins"]]
        output_pin = next(pin for pin in cell["pins"] if pin in original.outputs)
        wanted = truth_table(original, output_pin, inputs)
        sources = []
        for pin in inputs:
            net = cell["pins"][pin]
            position = placed.get(gate_of_net.get(net)) or driver_position(net)
            if position is None:
                raise SystemExit(f"{gate}: no placed driver of {net}")
            sources.append((net, position))
        # Near the drivers of the routed nets that it joins, so that those nets gain the least wire and
        # the new net carries the distance; a gate on new nets alone goes towards its loads
        points = [position for net, position in sources if net not in gate_of_net] or sinks(output_of[gate])
        target = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        designs = [design for design in (one_cell(cells, masters, wanted, len(inputs)),
                                         two_cells(cells, masters, wanted, len(inputs))) if design]
        best = None
        for design in designs:
            for cluster in sorted(clusters):
                available = sorted((name for name, owner in free.items() if owner == cluster),
                                   key=lambda name: abs(components[name][1] - target[0]) + abs(components[name][2] - target[1]))
                chosen = []
                for master, _, _ in design:
                    pick = next((name for name in available if components[name][0] == master and name not in chosen), None)
                    if pick is None:
                        break
                    chosen.append(pick)
                if len(chosen) != len(design):
                    continue
                distance = max(abs(components[name][1] - target[0]) + abs(components[name][2] - target[1]) for name in chosen)
                if best is None or distance < best[0]:
                    best = (distance, cluster, design, chosen)
            if best is not None:
                break
        if best is None:
            raise SystemExit(f"{gate} ({cell['cell']}): no free spare computes it")
        distance, cluster, design, chosen = best
        spares = []
        middle = None
        for (master, out_pin, pins), name in zip(design, chosen):
            del free[name]
            if len(design) == 2 and middle is None:
                middle = f"{args.prefix}net_{serial}"
                serial += 1
                new_nets.append(middle)
                output = middle
            else:
                output = output_of[gate]
            connections = {pin: (middle if index == "first" else cell["pins"][inputs[index]] if index is not None
                                 else ties[cluster]) for pin, index in pins.items()}
            connections[out_pin] = output
            spares.append({"instance": name, "master": master, "pins": connections,
                           "x_um": components[name][1], "y_um": components[name][2]})
        placed[gate] = (spares[-1]["x_um"], spares[-1]["y_um"])
        fan_in = [{"net": net, "um": round(abs(position[0] - placed[gate][0]) + abs(position[1] - placed[gate][1]), 2)}
                  for net, position in sources]
        mapping.append({"gate": gate, "cell": cell["cell"], "cluster": int(cluster), "spares": spares,
                        "target_um": [round(target[0], 2), round(target[1], 2)], "distance_um": round(distance, 2),
                        "fan_in": fan_in})
        used = ", ".join(f"{spare['instance']} ({spare['master']})" for spare in spares)
        print(f"  {gate} {cell['cell']} -> cluster {cluster}: {used}; {distance:.1f} um from the fan-in centre; "
              + ", ".join(f"{item['net']} {item['um']} um" for item in fan_in))

    result = {"spares": mapping, "nets": sorted(set(edits["nets"]) | set(new_nets)), "reconnect": edits["reconnect"],
              "ties": {str(int(cluster)): net for cluster, net in ties.items()},
              "left": len(free)}
    json.dump(result, open(args.out, "w"), indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by eco/map_spares.py from the edit list and the routed DEF; do not edit.\n")
        handle.write("set eco_nets {" + " ".join("{" + net + "}" for net in result["nets"]) + "}\n")
        handle.write("set eco_spares {\n")
        for item in mapping:
            for spare in item["spares"]:
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(spare["pins"].items()))
                handle.write(f"  {{{{{spare['instance']}}} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_moves {\n")
        for item in edits["reconnect"]:
            handle.write(f"  {{{{{item['instance']}}} {item['pin']} {{{item['from']}}} {{{item['to']}}}}}\n")
        handle.write("}\n")
    print(f"spares: {sum(len(item['spares']) for item in mapping)} taken, {len(free)} free gates left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
