"""Counts the hold cells of a routed netlist by the kind of path that they delay.

A hold cell is an instance named hold*. Each chain of buffers that holds one
is traced back to its driver and forward to the pins that it feeds, and the
chain is counted once by its class:

  scan link       it feeds a scan input (SI) of a flop
  SRAM input      it feeds an SRAM pin
  clock gate      it feeds a clock gate's enable
  input port      behind buffers and inverters, its driver is a port
  register        it feeds a flop's D pin from logic or another flop
  other           anything else

A chain that feeds several classes counts in the first of this order that it
feeds. With --paths FILE, every hold cell is listed with its class, driver
and sinks.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
PORT_RE = re.compile(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", re.M)
BUFFER_CELLS = ("BUF", "HB")
CLASSES = ("scan link", "SRAM input", "clock gate", "input port", "register", "other")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = set()
    for direction, names in PORT_RE.findall(body):
        if direction == "input":
            ports.update(name.strip() for name in names.split(","))
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for cell, name, pins in INSTANCE_RE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        bus_loads = []
        for pin, net in PIN_RE.findall(pins):
            if net.startswith("{"):
                bus_loads += [(pin, part.strip()) for part in net[1:-1].split(",") if part.strip()]
            elif net:
                connections[pin] = net.strip()
        if not connections and not bus_loads:
            continue
        instances[name] = (cell, connections)
        for pin, net in list(connections.items()) + bus_loads:
            if pin in ("Y", "QN", "Q", "GCLK", "rd_out", "L", "H", "CON", "SN"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads, ports


def is_buffer(cell):
    return cell.startswith(BUFFER_CELLS)


def bus_base(net):
    return re.sub(r"\[\d+\]$", "", net)


def source_of(instances, drivers, ports, net):
    """The first driver behind net that is neither a buffer nor an inverter."""
    for _ in range(64):
        if net not in drivers:
            return "port " + net if bus_base(net) in ports or net in ports else "undriven " + net
        driver, pin = drivers[net]
        cell, pins = instances[driver]
        if not (is_buffer(cell) or cell.startswith("INV")):
            return f"{cell} {driver}/{pin}"
        net = pins.get("A")
    return "deep " + net


def classify(instances, drivers, loads, ports, start):
    # Back through buffers to the start of the chain, then to its source
    chain = {start}
    name = start
    while True:
        net = instances[name][1].get("A")
        if net is None or net not in drivers or not is_buffer(instances[drivers[net][0]][0]):
            break
        name = drivers[net][0]
        chain.add(name)
    source = source_of(instances, drivers, ports, net) if net else "unconnected"
    # Forward through buffers to the sinks
    sinks = []
    frontier = [start]
    seen = set(frontier)
    while frontier:
        name = frontier.pop()
        cell, pins = instances[name]
        for load, pin in loads.get(pins.get("Y"), []):
            load_cell = instances[load][0]
            if is_buffer(load_cell):
                chain.add(load)
                if load not in seen:
                    seen.add(load)
                    frontier.append(load)
            else:
                sinks.append((load_cell, load, pin))
    kinds = set()
    for cell, load, pin in sinks:
        if pin == "SI":
            kinds.add("scan link")
        elif cell.startswith("fakeram"):
            kinds.add("SRAM input")
        elif cell.startswith("ICG") and pin == "ENA":
            kinds.add("clock gate")
        elif source.startswith("port"):
            kinds.add("input port")
        elif pin == "D" and re.match(r"(SDF|DFF)", cell):
            kinds.add("register")
        else:
            kinds.add("other")
    kind = next((k for k in CLASSES if k in kinds), "other")
    return kind, source, sinks, chain


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--paths", help="list every hold cell with its class, driver and sinks")
    parser.add_argument("--rst", action="store_true", help="print the table as reStructuredText")
    args = parser.parse_args()

    instances, drivers, loads, ports = read_netlist(args.netlist)
    holds = sorted(name for name in instances if name.startswith("hold"))
    if not holds:
        sys.exit(f"hold_cells: no hold cells in {args.netlist}")
    cells = Counter()
    chains = Counter()
    counted = set()
    listing = []
    for name in holds:
        cell, pins = instances[name]
        if not is_buffer(cell):
            sys.exit(f"hold_cells: {name} is a {cell}, not a buffer or delay cell")
        kind, source, sinks, chain = classify(instances, drivers, loads, ports, name)
        cells[kind] += 1
        key = frozenset(chain)
        if key not in counted:
            counted.add(key)
            chains[kind] += 1
        listing.append(f"{name}\t{cell}\t{kind}\t{source}\t" + " ".join(f"{load}/{pin}" for _, load, pin in sinks))
    if args.paths:
        with open(args.paths, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    rows = [(kind, cells[kind], chains[kind]) for kind in CLASSES]
    rows.append(("all", sum(cells.values()), sum(chains.values())))
    if args.rst:
        print("============  ==========  ======")
        print("Class         Hold cells  Chains")
        print("============  ==========  ======")
        for kind, count, chain_count in rows:
            print(f"{kind:<12}  {count:>10,}  {chain_count:>6,}")
        print("============  ==========  ======")
    else:
        print(f"{'class':<12} {'cells':>6} {'chains':>6}")
        for kind, count, chain_count in rows:
            print(f"{kind:<12} {count:>6} {chain_count:>6}")


if __name__ == "__main__":
    main()
