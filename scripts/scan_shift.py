#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
CHAINS = 16
SCAN_CELL = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"INV\w*_ASAP7_75t_\w+$")
# Hold repair puts chains of buffers on the scan links, a dozen deep at most here
MAX_BUFFER_DEPTH = 64
FLOP_CELL = re.compile(r"(DFF|SDF|DHL|DLL|SDFL|SDFH|ASYNC)\w*_ASAP7_75t_\w+$")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_FILES = ["fakeram7_256x32.v", "fakeram_256x128.v", "fakeram_256x64.v"]


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    """Instances as name -> (cell, {pin: net}), and the port nets of the top."""
    text = Path(path).read_text()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            connections[pin] = " ".join(net.split())
        instances[name] = (cell, connections)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
        aliases[" ".join(left.split())] = " ".join(right.split())
    return instances, aliases


def trace_chains(instances, aliases):
    """Walk every chain from scan_in[i] through SI and QN pins; returns lengths and errors."""
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SI"):
                loads.setdefault(net, []).append((name, pin))
    for left, right in aliases.items():
        loads.setdefault(right, []).append((left, "assign"))

    def next_stages(net, depth=0):
        """(kind, name, inversions) of the scan loads of net, through buffers and inverters."""
        found = []
        for name, pin in loads.get(net, []):
            if pin == "assign":
                if name.startswith("scan_out["):
                    found.append(("port", name, 0))
                else:
                    found += next_stages(name, depth + 1)
            elif pin == "SI" and SCAN_CELL.match(instances[name][0]):
                found.append(("flop", name, 0))
            elif pin == "A" and depth < MAX_BUFFER_DEPTH:
                cell, pins = instances[name]
                flip = 1 if INVERTER_CELL.match(cell) else 0
                if (BUFFER_CELL.match(cell) or flip) and "Y" in pins:
                    if pins["Y"].startswith("scan_out["):
                        found.append(("port", pins["Y"], flip))
                    else:
                        found += [(kind, target, flips + flip) for kind, target, flips in next_stages(pins["Y"], depth + 1)]
        return found

    lengths = []
    errors = []
    seen = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        length = 0
        inversions = 0
        while net != target:
            step = next_stages(net)
            if len(step) != 1:
                errors.append(f"chain {chain}: net {net} after {length} flops has {len(step)} scan loads")
                length = None
                break
            kind, name, flips = step[0]
            inversions += flips
            if kind == "port":
                if name != target:
                    errors.append(f"chain {chain}: ends at {name}")
                    length = None
                break
            if name in seen:
                errors.append(f"chain {chain}: {name} is in two chains")
                length = None
                break
            seen.add(name)
            length += 1
            inversions += 1
            net = instances[name][1].get("QN")
            if net is None:
                errors.append(f"chain {chain}: {name} has no QN net")
                length = None
                break
        lengths.append((length, inversions % 2 if length is not None else None))
    scan_flops = sum(1 for cell, _ in instances.values() if SCAN_CELL.match(cell))
    # Spare flops (flow/hooks/spares.tcl) hold no design state and stay out of the chains
    other_flops = sorted({cell for name, (cell, _) in instances.items()
                          if FLOP_CELL.match(cell) and not SCAN_CELL.match(cell) and not name.startswith("spare_")})
    spare_flops = sum(1 for name, (cell, _) in instances.items() if FLOP_CELL.match(cell) and name.startswith("spare_"))
    if spare_flops:
        print(f"{spare_flops} spare flops, in no chain")
    if len(seen) != scan_flops:
        errors.append(f"{scan_flops - len(seen)} of {scan_flops} scan flops are in no chain")
    if other_flops:
        errors.append(f"unscanned flop cells in the netlist: {', '.join(other_flops)}")
    return lengths, scan_flops, errors


# CELL MODELS
# Verilator has no UDP tables, so the kit's sequential cells, which are built
# on them, are replaced by these. Combinational cells keep the kit's models.
SEQUENTIAL_MODELS = {
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule""",
    # The spare flops of the 1.2 GHz grade: no scan input, in no chain
    "DFFHQN": """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule""",
}


def cell_family(cell):
    return next((family for family in SEQUENTIAL_MODELS if cell.startswith(family)), None)


def split_modules(text):
    """Primitive and module blocks of a model file, by name."""
    blocks = {}
    for match in re.finditer(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", text, re.S | re.M):
        blocks[match.group(2)] = (match.group(1), match.group(0))
    return blocks


def write_models(instances, work):
    """The kit's RVT models renamed for every _L and _SL cell that the netlist uses."""
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog"
    blocks = {}
    for name in KIT_FILES:
        path = kit / "stdcell" / name
        if not path.exists():
            fail(f"cell models not found: {path}")
        blocks.update(split_modules(path.read_text()))
    used = sorted({cell for cell, _ in instances.values()})
    out = ["`timescale 1ns / 1ps"]
    missing = []
    sequential = []
    for cell in used:
        if cell.startswith("fakeram"):
            continue
        if cell_family(cell) in SEQUENTIAL_MODELS:
            sequential.append(cell)
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", cell)
        if base not in blocks or "altos_" in blocks[base][1]:
            missing.append(cell)
            continue
        out.append(re.sub(rf"\b{base}\b", cell, blocks[base][1], count=1))
    if missing:
        fail(f"no model for cells: {', '.join(missing)}")
    out.extend(SEQUENTIAL_MODELS[cell_family(cell)].format(name=cell) for cell in sequential)
    models = work / "cells.v"
    models.write_text("\n\n".join(out) + "\n")
    files = [models]
    macros = sorted({cell for cell in used if cell.startswith("fakeram")})
    unknown = [cell for cell in macros if f"{cell}.v" not in MACRO_FILES]
    if unknown:
        fail(f"no macro model listed for: {', '.join(unknown)}")
    for name in MACRO_FILES:
        if name.removesuffix(".v") not in macros:
            continue
        path = kit / name
        if not path.exists():
            fail(f"macro model not found: {path}")
        files.append(path)
    return files


# BAD INPUT
def cut_link(netlist, instances, chain, work):
    """A copy of the netlist with the SI pin of the middle flop of one chain tied low."""
    order = []
    loads = {}
    for name, (cell, pins) in instances.items():
        if SCAN_CELL.match(cell):
            loads.setdefault(pins.get("SI"), []).append(name)
    net = f"scan_in[{chain}]"
    while net in loads and len(order) < 100000:
        name = loads[net][0]
        order.append(name)
        net = instances[name][1].get("QN")
    if len(order) < 3:
        fail(f"cannot find chain {chain} to cut")
    victim = order[len(order) // 2]
    text = Path(netlist).read_text()
    start = re.search(rf"^\s*{re.escape(instances[victim][0])}\s+{re.escape(victim)}\s*\(", text, re.M).start()
    end = text.index(");", start)
    block = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", text[start:end])
    copy = work / "cut_netlist.v"
    copy.write_text(text[:start] + block + text[end:])
    print(f"bad input: SI of {victim} (flop {len(order) // 2 + 1} of chain {chain}) tied low in {copy}")
    return copy


# SIMULATION
def simulate(netlist, models, work, cycles, threads):
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "-O1", "--Mdir", str(build),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               str(BENCH), str(netlist)] + [str(path) for path in models]
    with open(work / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work).returncode != 0:
            fail(f"Verilator build failed, see {work / 'build.log'}")
    with open(work / "run.log", "w") as log:
        result = subprocess.run([str(build / "Vscan_shift_tb"), f"+shift_cycles={cycles}",
                                 "+verilator+rand+reset+2", "+verilator+seed+7"],
                                stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=1800)
    if result.returncode != 0:
        fail(f"simulation exited with {result.returncode}, see {work / 'run.log'}")
    inputs = []
    outputs = []
    for line in (work / "scan_trace.txt").read_text().split("\n"):
        if line.strip():
            _, scan_in, scan_out = line.split()
            inputs.append(int(scan_in, 16))
            outputs.append(int(scan_out, 16))
    if len(inputs) != cycles:
        fail(f"trace holds {len(inputs)} of {cycles} cycles")
    return inputs, outputs


def measured_delay(inputs, outputs, chain, longest):
    """(delay, inverted) at which scan_out repeats scan_in for every cycle after it, else None."""
    stream_in = [(word >> chain) & 1 for word in inputs]
    stream_out = [(word >> chain) & 1 for word in outputs]
    found = []
    for delay in range(1, longest + 1):
        compared = range(delay, len(stream_in))
        for inverted in (0, 1):
            if all(stream_out[t] == stream_in[t - delay] ^ inverted for t in compared):
                found.append((delay, inverted))
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build" / "flow" / "place" / "grasse_prs.v"))
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_shift"))
    parser.add_argument("--cut-chain", type=int, help="tie one SI low in this chain first (bad-input run)")
    parser.add_argument("--expect-length", type=int, help="require this length of every chain (within one)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()
    if not netlist.exists():
        fail(f"netlist not found: {netlist}")
    if shutil.which("verilator") is None:
        fail("verilator not found")

    instances, aliases = read_netlist(netlist)
    if args.cut_chain is not None:
        netlist = cut_link(netlist, instances, args.cut_chain, work)
        instances, aliases = read_netlist(netlist)

    # STRUCTURE
    traced, scan_flops, errors = trace_chains(instances, aliases)
    print(f"netlist {netlist}: {len(instances)} instances, {scan_flops} scan flops")
    known = [length for length, _ in traced if length is not None]
    longest = max(known) if known else scan_flops
    cycles = 2 * longest + 200

    # SHIFT
    models = write_models(instances, work)
    inputs, outputs = simulate(netlist, models, work, cycles, args.threads)

    lengths = []
    for chain in range(CHAINS):
        length, parity = traced[chain]
        result = measured_delay(inputs, outputs, chain, longest + 50)
        status = "ok"
        if result is None:
            status = "pattern not seen at scan_out"
            errors.append(f"chain {chain}: {status}")
        else:
            delay, inverted = result
            lengths.append(delay)
            if inverted != delay % 2:
                errors.append(f"chain {chain}: inversion {inverted} after {delay} inverting stages")
                status = "wrong polarity"
            if length is not None and delay != length:
                errors.append(f"chain {chain}: shifts in {delay} cycles, traced {length} flops")
                status = "length differs from the netlist"
        print(f"chain {chain:2d}: traced {length if length is not None else '-':>4} flops, "
              f"shift delay {result[0] if result else '-':>4}, "
              f"{'inverted' if result and result[1] else 'true' if result else '-':8s} {status}")

    if lengths and max(lengths) - min(lengths) > 1:
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    if args.expect_length is not None and lengths and (max(lengths) > args.expect_length + 1
                                                       or min(lengths) < args.expect_length - 1):
        errors.append(f"chain lengths {min(lengths)} to {max(lengths)}, expected {args.expect_length} within one")
    if sum(lengths) != scan_flops:
        errors.append(f"chains shift {sum(lengths)} flops of {scan_flops}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        fail(f"{len(errors)} errors")
    print(f"SCAN SHIFT PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{cycles} shift cycles")


if __name__ == "__main__":
    main()
