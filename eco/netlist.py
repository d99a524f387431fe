"""Flat gate-level netlists and their cells, simulated on random words for the ECO's comparison."""
import gzip
import random
import re

# LIBERTY
CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
PIN_RE = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)
BUS_RE = re.compile(r"^\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    """Index after the closing brace of the group whose opening brace follows start."""
    depth = 0
    index = text.index("{", start)
    while True:
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}       # output pin -> function text, None if not combinational
        self.kind = "logic"     # logic, flop, scan_flop, gate, latch, tie, macro, physical
        self.buses = {}         # bus name -> width, for macros


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in CELL_RE.finditer(text):
            end = block_end(text, match.end())
            body = text[match.end():end]
            cell = Cell(match.group(1))
            for pin in PIN_RE.finditer(body):
                pin_end = block_end(body, pin.end())
                pin_body = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in BUS_RE.finditer(body):
                width = re.search(r"bus_type\s*:\s*\"?(\w+)", body[bus.end():block_end(body, bus.end())])
                cell.buses[bus.group(1)] = width.group(1) if width else None
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                cell.kind = "scan_flop" if "SE" in cell.inputs else "flop"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                cell.kind = "latch"
            elif cell.buses or "memory" in body:
                cell.kind = "macro"
            elif not cell.inputs and all(f in ("0", "1") for f in cell.outputs.values() if f is not None) and cell.outputs:
                cell.kind = "tie"
            cells.setdefault(cell.name, cell)
    return cells


def parse_function(function):
    """Liberty function text as a tree of ("or" | "xor" | "and", a, b), ("not", a), ("pin", name), ("const", bit)."""
    tokens = re.findall(r"!|[A-Za-z_]\w*|[*+&|^()]|[01]", function)
    position = 0

    def parse_or():
        nonlocal position
        left = parse_xor()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        nonlocal position
        left = parse_and()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            left = ("xor", left, parse_and())
        return left

    # a space between operands is an AND too
    def parse_and():
        nonlocal position
        left = parse_unary()
        while position < len(tokens) and (tokens[position] in ("*", "&") or tokens[position] == "!"
                                          or re.match(r"[A-Za-z_(01]", tokens[position])):
            if tokens[position] in ("*", "&"):
                position += 1
            left = ("and", left, parse_unary())
        return left

    def parse_unary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            inner = parse_or()
            assert tokens[position] == ")", function
            position += 1
            return inner
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()
    assert position == len(tokens), function
    return tree


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return f"v[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, pins):
    """The same tree in SMT-LIB, with each pin replaced by the term that pins gives."""
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], pins)})"
    return f"({kind} {smt_text(tree[1], pins)} {smt_text(tree[2], pins)})"


def compile_function(function):
    return eval(f"lambda v, M: {python_text(parse_function(function))}")


# NETLIST
# Fill, decap and tap cells have no logic and no Liberty view here
PHYSICAL_CELLS = r"(FILLER|DECAP|TAPCELL)"
class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins        # pin bit name -> net name


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in expression[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        result = []
        for part in parts:
            result.extend(split_concat(part))
        return result
    return [expression]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.buses = {}
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for direction, width, names in re.findall(r"\b(input|output|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = strip_name(name)
                if width:
                    high, low = (int(x) for x in width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(max(high, low), min(high, low) - 1, -1)]
                    self.buses[name] = bits
                else:
                    bits = [name]
                if direction == "input":
                    self.inputs.extend(bits)
                elif direction == "output":
                    self.outputs.extend(bits)
        body = re.sub(r"\b(input|output|wire)\b[^;]*;", "", body)
        statement_re = re.compile(r"([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
        for cell_name, instance_name, connections in statement_re.findall(body):
            cell = self.cells.get(cell_name)
            if cell is None and re.match(PHYSICAL_CELLS, cell_name):
                continue
            if cell is None:
                raise SystemExit(f"no Liberty cell {cell_name} for {instance_name.strip()}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = [self.net_name(bit) for bit in split_concat(expression)]
                if len(bits) == 1 and pin not in cell.buses:
                    pins[pin] = bits[0]
                else:
                    if len(bits) == 1 and bits[0] in self.buses:
                        bits = self.buses[bits[0]]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.instances[strip_name(instance_name)] = Instance(strip_name(instance_name), cell, pins)

    @staticmethod
    def net_name(expression):
        expression = expression.strip()
        if not expression:
            return None
        match = re.fullmatch(r"(\d+)'b([01])", expression)
        if match:
            return f"1'b{match.group(2)}"
        return strip_name(expression)

    def drivers(self):
        """Net -> (instance, output pin)."""
        found = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                base = pin.split("[")[0]
                if base in instance.cell.outputs or (instance.cell.kind == "macro" and base in instance.cell.buses
                                                     and base not in instance.cell.inputs and self.is_macro_output(instance, base)):
                    found[net] = (instance, pin)
        return found

    @staticmethod
    def is_macro_output(instance, base):
        return base.endswith("_out")


# SIMULATION
def biased_word(width):
    """Random bits in four equal parts: one in two set, then one in sixteen, fifteen in sixteen and one in 256.

    Decoded addresses and states of many bits are rare in fair bits alone, and a
    point that never toggles cannot be told from a constant."""
    part = width // 4
    fair = random.getrandbits(part)
    sparse = random.getrandbits(part) & random.getrandbits(part) & random.getrandbits(part) & random.getrandbits(part)
    dense = random.getrandbits(part) | random.getrandbits(part) | random.getrandbits(part) | random.getrandbits(part)
    rare = sparse & random.getrandbits(part) & random.getrandbits(part) & random.getrandbits(part) & random.getrandbits(part)
    return fair | sparse << part | dense << 2 * part | rare << 3 * part


class Simulator:
    """Values of every net, on random words, with registers, macro outputs and inputs as free variables."""

    def __init__(self, netlist, width, seed_values, held):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.width = width
        self.seed_values = seed_values
        self.held = held
        self.drivers = netlist.drivers()
        self.functions = {}

    def free(self, key):
        if key not in self.seed_values:
            self.seed_values[key] = biased_word(self.width)
        return self.seed_values[key]

    def register_key(self, instance):
        return ("reg", instance.name)

    def run(self):
        netlist = self.netlist
        for net in netlist.inputs:
            base = net.split("[")[0]
            self.values[net] = (self.mask if self.held[base] else 0) if base in self.held else self.free(("in", net))
        for instance in netlist.instances.values():
            kind = instance.cell.kind
            if kind in ("flop", "scan_flop"):
                state = self.free(self.register_key(instance))
                for pin in instance.cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.values[net] = (self.mask ^ state) if pin == "QN" else state
            elif kind == "latch":
                for pin in instance.cell.outputs:
                    net = instance.pins.get(pin)
                    if net is not None:
                        self.values[net] = self.free(("latch", instance.name, pin))
            elif kind == "macro":
                for pin, net in instance.pins.items():
                    if net is not None and pin.split("[")[0].endswith("_out"):
                        self.values[net] = self.free(("macro", instance.name, pin))
        self.order = []
        for net in list(self.drivers):
            self.evaluate(net)

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance.cell.kind == "gate":
                # a gated clock carries no data; its enable is read separately
                self.values[current] = 0
                stack.pop()
                continue
            missing = [instance.pins.get(name) for name in instance.cell.inputs
                       if instance.pins.get(name) is not None and instance.pins.get(name) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            arguments = {name: self.values[instance.pins[name]] if instance.pins.get(name) is not None else 0
                         for name in instance.cell.inputs}
            function = instance.cell.outputs.get(pin)
            if function is None:
                raise SystemExit(f"{instance.name}/{pin} ({instance.cell.name}) has no function")
            key = (instance.cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(function)
            self.values[current] = self.functions[key](arguments, self.mask) & self.mask
            self.order.append(current)

    def clock_enable(self, instance, clock_pin="CLK"):
        """The enable that reaches a register's clock pin: gates, buffers and inverters traced back."""
        enable = self.mask
        net = instance.pins.get(clock_pin)
        seen = 0
        while net is not None and seen < 64:
            seen += 1
            driver = self.drivers.get(net)
            if driver is None:
                break
            source, pin = driver
            if source.cell.kind == "gate":
                ena = self.values[source.pins["ENA"]] if source.pins.get("ENA") else 0
                test = self.values[source.pins["SE"]] if source.pins.get("SE") else 0
                enable &= ena | test
                net = source.pins.get("CLK")
            elif len(source.cell.inputs) == 1:
                net = source.pins.get(source.cell.inputs[0])
            else:
                break
        return enable

    def next_state(self, instance):
        pins = instance.pins
        data = self.values[pins["D"]]
        if instance.cell.kind == "scan_flop":
            select = self.values[pins["SE"]]
            data = (data & (self.mask ^ select)) | (self.values[pins["SI"]] & select)
        state = self.seed_values[self.register_key(instance)]
        enable = self.clock_enable(instance)
        return (data & enable) | (state & (self.mask ^ enable))


# PROOF
class Cones:
    """SMT-LIB terms for nets of one netlist, down to registers, macro outputs and inputs."""

    def __init__(self, netlist, drivers, tag, held):
        self.netlist = netlist
        self.drivers = drivers
        self.tag = tag
        self.held = held
        self.trees = {}
        self.defined = {}

    def term(self, net, lines, shared):
        if net in ("1'b0", "1'b1"):
            return "true" if net.endswith("1") else "false"
        if net in self.defined:
            return self.defined[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.defined:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                base = current.split("[")[0]
                if base in self.held:
                    self.defined[current] = "true" if self.held[base] else "false"
                elif current in self.netlist.inputs:
                    self.defined[current] = shared(("in", current))
                else:
                    self.defined[current] = "false"
                stack.pop()
                continue
            instance, pin = driver
            kind = instance.cell.kind
            if kind in ("flop", "scan_flop"):
                state = shared(("reg", instance.name))
                self.defined[current] = f"(not {state})" if pin == "QN" else state
                stack.pop()
                continue
            if kind in ("latch", "macro", "gate"):
                self.defined[current] = shared((kind, instance.name, pin))
                stack.pop()
                continue
            inputs = [instance.pins.get(name) for name in instance.cell.inputs]
            missing = [name for name in inputs if name is not None and name not in self.defined
                       and name not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            key = (instance.cell.name, pin)
            if key not in self.trees:
                self.trees[key] = parse_function(instance.cell.outputs[pin])
            pins = {}
            for name in instance.cell.inputs:
                connected = instance.pins.get(name)
                if connected is None:
                    pins[name] = "false"
                elif connected in ("1'b0", "1'b1"):
                    pins[name] = "true" if connected.endswith("1") else "false"
                else:
                    pins[name] = self.defined[connected]
            symbol = f"{self.tag}{len(lines)}"
            lines.append(f"(define-fun {symbol} () Bool {smt_text(self.trees[key], pins)})")
            self.defined[current] = symbol
        return self.defined[net]


class Query:
    """One question to z3 over cones of both netlists, which share their registers, inputs and macros by name."""

    def __init__(self):
        self.lines = []
        self.names = {}

    def shared(self, key):
        if key not in self.names:
            self.names[key] = f"v{len(self.names)}"
        return self.names[key]

    def term(self, cones, net):
        if getattr(cones, "owner", None) is not self:
            cones.owner = self
            cones.defined = {}
        return cones.term(net, self.lines, self.shared)

    def holds(self, formula, z3="z3", timeout=120):
        """True only when z3 shows the formula true for every value; a counterexample or no answer is False."""
        import subprocess
        text = "\n".join([f"(declare-const {name} Bool)" for name in self.names.values()] + self.lines)
        text += f"\n(assert (not {formula}))\n(check-sat)\n"
        result = subprocess.run([z3, "-in", f"-T:{timeout}"], input=text, capture_output=True, text=True)
        return result.stdout.strip() == "unsat"
