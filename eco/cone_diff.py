"""Fan-in cones that differ between the base's synthesized netlist and a new one, and the patch that builds them into the base layout."""

import os
import random
import re
import subprocess
import sys
from collections import defaultdict


# Liberty
def read_liberty(path):
    cells = {}
    depth = 0
    cell = None
    pin = None
    cell_depth = pin_depth = None
    with open(path) as file:
        for line in file:
            text = line.strip()
            if depth == 1:
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = {"pins": {}, "sequential": False, "clock_gate": False}
                    cells[match.group(1)] = cell
                    cell_depth = depth
            if cell is not None and depth == cell_depth + 1:
                match = re.match(r'pin\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                    pin_depth = depth
                if re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text):
                    cell["sequential"] = True
                if text.startswith("clock_gating_integrated_cell"):
                    cell["sequential"] = cell["clock_gate"] = True
            if pin is not None and depth == pin_depth + 1:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    pin["direction"] = match.group(1)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match:
                    pin["function"] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {})
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                    master[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del master[pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
                    pin = None
    return masters


# Boolean functions of the library's cells
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = and_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_term())
        return node

    def xor_term():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def atom():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def truth_table(function, inputs):
    tree = parse_function(function)
    table = 0
    for row in range(1 << len(inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        table |= evaluate(tree, values) << row
    return table


def swap_symmetric(function, inputs, first, second):
    order = list(inputs)
    i, j = order.index(first), order.index(second)
    order[i], order[j] = order[j], order[i]
    return truth_table(function, inputs) == truth_table(function, order)


class Library:
    def __init__(self, liberty_paths, lef_paths):
        self.cells = {}
        for path in liberty_paths:
            for name, cell in read_liberty(path).items():
                self.cells.setdefault(name, cell)
        self.lef = read_lef_pins(lef_paths)
        self.widths = {}
        self.kinds = {}
        for name, cell in self.cells.items():
            outputs = [pin for pin, value in cell["pins"].items() if value["direction"] == "output"]
            inputs = sorted(pin for pin, value in cell["pins"].items() if value["direction"] == "input")
            if cell["sequential"] or len(outputs) != 1 or cell["pins"][outputs[0]]["function"] is None:
                continue
            function = cell["pins"][outputs[0]]["function"]
            groups = []
            for pin in inputs:
                for group in groups:
                    if swap_symmetric(function, inputs, group[0], pin):
                        group.append(pin)
                        break
                else:
                    groups.append([pin])
            self.kinds[name] = {"output": outputs[0], "inputs": inputs, "groups": groups,
                                "table": truth_table(function, inputs)}

    def direction(self, master, pin):
        if master in self.lef and pin in self.lef[master]:
            return self.lef[master][pin].lower()
        if master in self.cells and pin in self.cells[master]["pins"]:
            return self.cells[master]["pins"][pin]["direction"]
        base = re.sub(r"\[\d+\]$", "", pin)
        if master in self.cells and base in self.cells[master]["pins"]:
            return self.cells[master]["pins"][base]["direction"]
        raise KeyError(f"no pin {pin} on {master}")

    def bus_width(self, master, pin):
        if master not in self.widths:
            widths = defaultdict(int)
            for name in self.lef.get(master, {}):
                match = re.fullmatch(r"(.*)\[(\d+)\]", name)
                if match:
                    widths[match.group(1)] = max(widths[match.group(1)], int(match.group(2)) + 1)
            self.widths[master] = widths
        return self.widths[master].get(pin, 0)

    def is_sequential(self, master):
        return master in self.cells and self.cells[master]["sequential"]

    def is_clock_gate(self, master):
        return master in self.cells and self.cells[master]["clock_gate"]

    def constant(self, master):
        kind = self.kinds.get(master)
        if kind and not kind["inputs"]:
            return kind["table"] & 1
        return None


# Netlists
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def db_name(token):
    """Name as the database holds it: an escaped identifier keeps its brackets behind a backslash."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


class Netlist:
    def __init__(self, path, library, renames=()):
        self.library = library
        self.renames = renames
        self.buses = {}
        self.directions = {}
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()
        self.connect()

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def parse(self):
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                self.buses[name] = width
            if kind != "wire":
                self.directions[name] = kind
            if self.take() == ";":
                return

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [db_name(name)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
        if match:
            width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return self.bits(token)

    def instance(self, master):
        name = db_name(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek() != ")" else []
            self.take(")")
            if len(bits) == 1 and self.library.bus_width(master, pin) == 0:
                pins[pin] = bits[0]
            elif bits:
                width = self.library.bus_width(master, pin) or len(bits)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{width - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = {"master": master, "pins": pins}

    def key(self, name):
        """A register's name as the layout knows it: without the cell type, with renames undone."""
        key = register_key(name)
        for old, new in self.renames:
            key = key.replace(new, old)
        return key

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def connect(self):
        for name, instance in self.instances.items():
            master = instance["master"]
            for pin, net in list(instance["pins"].items()):
                net = self.resolve(net)
                instance["pins"][pin] = net
                if self.library.direction(master, pin) == "output":
                    self.drivers[net] = (name, pin)
        self.index = {}
        for instance in self.instances.values():
            for net in instance["pins"].values():
                self.index.setdefault(net, len(self.index))
        self.inputs = set()
        self.outputs = []
        for name, kind in self.directions.items():
            for bit in self.bits(name):
                if kind == "input":
                    self.inputs.add(bit)
                elif kind == "output":
                    self.outputs.append(bit)


# Signatures
# Each net gets the number of its structure: a leaf (port, register or macro output, constant) or a
# cell function over the numbers of its inputs, with interchangeable inputs sorted. Buffers and
# inverter pairs pass their input's number, so that both netlists' numbers share one table. Each
# net also gets a word of random simulation, from the same random leaf values in both netlists.
WIDTH = 512
MASK = (1 << WIDTH) - 1


def simulate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return simulate(tree[1], values) ^ MASK
    left, right = simulate(tree[1], values), simulate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


class Signatures:
    def __init__(self, library, constants):
        self.library = library
        self.constants = constants
        self.table = {}
        self.nodes = []
        self.trees = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.nodes)
            self.nodes.append(key)
        return self.table[key]

    def tree(self, master):
        if master not in self.trees:
            cell = self.library.cells[master]
            output = self.library.kinds[master]["output"]
            self.trees[master] = parse_function(cell["pins"][output]["function"])
        return self.trees[master]

    def leaf_word(self, number):
        node = self.nodes[number]
        if node[0] == "const":
            return MASK if node[1] else 0
        if node[0] == "undriven":
            return 0
        return random.Random(repr(node)).getrandbits(WIDTH)

    def of_netlist(self, netlist):
        numbers = {}
        words = {}

        def leaf(net):
            if net.startswith("1'b"):
                return self.intern(("const", int(net[-1])))
            if net in self.constants:
                return self.intern(("const", self.constants[net]))
            if net in netlist.inputs:
                return self.intern(("input", net))
            if net not in netlist.drivers:
                return self.intern(("undriven", net))
            name, pin = netlist.drivers[net]
            master = netlist.instances[name]["master"]
            value = self.library.constant(master)
            if value is not None:
                return self.intern(("const", value))
            if self.library.is_sequential(master):
                return self.intern(("register", netlist.key(name), pin))
            if master not in self.library.kinds:
                return self.intern(("macro", name, pin))
            return None

        for start in list(netlist.drivers) + list(netlist.inputs):
            if start in numbers:
                continue
            stack = [start]
            while stack:
                net = stack[-1]
                if net in numbers:
                    stack.pop()
                    continue
                number = leaf(net)
                if number is not None:
                    numbers[net] = number
                    words[net] = self.leaf_word(number)
                    stack.pop()
                    continue
                name, pin = netlist.drivers[net]
                instance = netlist.instances[name]
                kind = self.library.kinds[instance["master"]]
                nets = {input_pin: instance["pins"].get(input_pin, "1'b0") for input_pin in kind["inputs"]}
                pending = [input_net for input_net in nets.values() if input_net not in numbers]
                if pending:
                    if len(stack) > 4 * len(netlist.drivers):
                        raise ValueError(f"combinational loop through {name}")
                    stack.extend(pending)
                    continue
                stack.pop()
                words[net] = simulate(self.tree(instance["master"]), {pin_name: words[input_net]
                                                                       for pin_name, input_net in nets.items()})
                inputs = {input_pin: numbers[input_net] for input_pin, input_net in nets.items()}
                if len(kind["inputs"]) == 1 and kind["table"] == 0b10:
                    numbers[net] = inputs[kind["inputs"][0]]
                    continue
                if len(kind["inputs"]) == 1 and kind["table"] == 0b01:
                    below = self.nodes[inputs[kind["inputs"][0]]]
                    if below[0] == "cell" and below[1] == (1, 0b01):
                        numbers[net] = below[2][0][0]
                        continue
                groups = tuple(tuple(sorted(inputs[input_pin] for input_pin in group)) for group in kind["groups"])
                numbers[net] = self.intern(("cell", (len(kind["inputs"]), kind["table"]), groups))
        return numbers, words


# Proofs
# Two nets that simulate alike but differ in structure are compared by the SMT solver, both as
# functions of the same leaves. A query that it cannot settle counts as a difference, which only
# makes the patch larger.
class Prover:
    def __init__(self, signatures, designs, timeout_ms):
        self.signatures = signatures
        self.library = signatures.library
        self.designs = designs
        self.timeout_ms = timeout_ms
        self.defined = set()
        self.leaves = set()
        self.lines = []
        self.queries = []
        self.unsettled = 0

    def gate(self, netlist, net):
        if net not in netlist.drivers:
            return None
        instance = netlist.instances[netlist.drivers[net][0]]
        master = instance["master"]
        if master in self.library.kinds and self.library.constant(master) is None:
            return instance
        return None

    def reference(self, side, net):
        netlist, numbers = self.designs[side]
        if self.gate(netlist, net) is not None:
            return f"{side}{netlist.index[net]}"
        number = numbers[net]
        node = self.signatures.nodes[number]
        if node[0] == "const":
            return "true" if node[1] else "false"
        self.leaves.add(number)
        return f"l{number}"

    def define(self, side, net):
        netlist, _ = self.designs[side]
        stack = [net]
        while stack:
            current = stack[-1]
            instance = self.gate(netlist, current)
            if (side, current) in self.defined or instance is None:
                stack.pop()
                continue
            kind = self.library.kinds[instance["master"]]
            nets = {pin: instance["pins"].get(pin, "1'b0") for pin in kind["inputs"]}
            pending = [value for value in nets.values()
                       if (side, value) not in self.defined and self.gate(netlist, value) is not None]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.defined.add((side, current))
            expression = smt(self.signatures.tree(instance["master"]),
                             {pin: self.reference(side, value) for pin, value in nets.items()})
            self.lines.append(f"(define-fun {side}{netlist.index[current]} () Bool {expression})")

    def ask(self, key, base_net, new_net, inverted=False):
        self.define("b", base_net)
        self.define("n", new_net)
        left, right = self.reference("b", base_net), self.reference("n", new_net)
        claim = f"(= {left} {right})" if inverted else f"(not (= {left} {right}))"
        self.queries.append((key, claim))

    def run(self, path):
        if not self.queries:
            return {}
        with open(path, "w") as out:
            out.write(f"(set-option :timeout {self.timeout_ms})\n")
            for number in sorted(self.leaves):
                out.write(f"(declare-const l{number} Bool)\n")
            out.write("\n".join(self.lines) + "\n")
            for _, claim in self.queries:
                out.write(f"(push 1)\n(assert {claim})\n(check-sat)\n(pop 1)\n")
        result = subprocess.run(["z3", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.queries):
            raise RuntimeError(f"the solver gave {len(answers)} answers to {len(self.queries)} queries: "
                               f"{(result.stderr or result.stdout).strip()[:300]}")
        proved = {key: answer == "unsat" for (key, _), answer in zip(self.queries, answers)}
        self.unsettled += sum(1 for answer in answers if answer not in ("sat", "unsat"))
        self.queries = []
        return proved


def smt(tree, references):
    kind = tree[0]
    if kind == "pin":
        return references[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt(tree[1], references)})"
    return f"({kind} {smt(tree[1], references)} {smt(tree[2], references)})"


def register_key(name):
    """A register's name without the cell type that synthesis appends, which changes with an enable or a reset."""
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)


def endpoints(netlist, numbers, library):
    points = {}
    for name, instance in netlist.instances.items():
        master = instance["master"]
        sequential = library.is_sequential(master)
        if not sequential and master in library.kinds:
            continue
        for pin, net in instance["pins"].items():
            if library.direction(master, pin) != "input":
                continue
            owner = ("register", netlist.key(name)) if sequential else ("macro", name)
            points[owner + (pin,)] = (numbers.get(net, -1), net, name)
    for bit in netlist.outputs:
        net = netlist.resolve(bit)
        points[("output", bit, "")] = (numbers.get(net, -1), net, None)
    return points


# Endpoints whose cone differs
# Equal structure settles a cone at once and unequal simulation marks a change; the solver decides
# the rest.
def compare(signatures, library, base, new, path, timeout_ms):
    base_numbers, base_words = base.signatures
    new_numbers, new_words = new.signatures
    base_points = endpoints(base, base_numbers, library)
    new_points = endpoints(new, new_numbers, library)
    prover = Prover(signatures, {"b": (base, base_numbers), "n": (new, new_numbers)}, timeout_ms)
    restructured = [point for point in new_points
                    if point in base_points and new_points[point][0] != base_points[point][0]]
    for point in restructured:
        base_net, new_net = base_points[point][1], new_points[point][1]
        if base_words.get(base_net) == new_words.get(new_net):
            prover.ask(point, base_net, new_net)
    proved = prover.run(path)
    changed = sorted(point for point in restructured if not proved.get(point, False))
    return base_points, new_points, restructured, changed, prover


def registers(netlist, library, spare_prefix):
    return {netlist.key(name): name for name, instance in netlist.instances.items()
            if library.is_sequential(instance["master"]) and not name.startswith(spare_prefix)}


def main():
    sys.setrecursionlimit(100000)
    environment = os.environ
    library = Library(environment["SLOW_LIBS"].split()[:1],
                      [environment["CELL_LEF"]] + environment["MACRO_LEFS"].split())
    constants = {}
    for item in environment.get("PATCH_CONSTANTS", "").split():
        port, value = item.split("=")
        constants[port] = int(value)
    prefix = environment.get("PATCH_PREFIX", "eco_")
    spare_prefix = environment.get("SPARE_PREFIX", "spare_")
    timeout_ms = int(environment.get("PROOF_TIMEOUT_MS", "20000"))
    work = os.path.splitext(environment["OUT"])[0]

    signatures = Signatures(library, constants)
    base = Netlist(environment["BASE_NETLIST"], library)
    renames = [tuple(item.split("=", 1)) for item in environment.get("PATCH_RENAMES", "").split()]
    new = Netlist(environment["NEW_NETLIST"], library, renames)
    layout = Netlist(environment["LAYOUT_NETLIST"], library)
    for netlist in (base, new, layout):
        netlist.signatures = signatures.of_netlist(netlist)
    new_numbers, new_words = new.signatures
    layout_numbers, layout_words = layout.signatures

    # The change in the RTL: the base's synthesis against the new one
    _, _, synth_restructured, synth_changed, synth_prover = compare(signatures, library, base, new,
                                                                   work + ".synthesis.smt2", timeout_ms)
    base_registers = registers(base, library, spare_prefix)
    new_registers = registers(new, library, spare_prefix)
    synth_owners = sorted({point[:2] for point in synth_changed})

    # The change to make in the layout: its own netlist against the new synthesis
    # Every name, net and function below is the layout's, since the flow's repairs have resized,
    # buffered and remapped cells of the base's synthesis.
    layout_points, new_points, restructured, changed, prover = compare(
        signatures, library, layout, new, work + ".endpoints.smt2", timeout_ms)
    layout_registers = registers(layout, library, spare_prefix)
    added = sorted(set(new_registers) - set(layout_registers))
    removed = sorted(set(layout_registers) - set(new_registers))
    layout_nets = set(layout.index) | layout.inputs

    def layout_source(net):
        number = layout_numbers[net]
        node = signatures.nodes[number]
        if node[0] == "const":
            return {"kind": "const", "value": node[1]}
        if net in layout.inputs:
            return {"kind": "port", "name": net}
        if net in layout.drivers:
            name, pin = layout.drivers[net]
            return {"kind": "pin", "inst": name, "pin": pin}
        return None

    by_number = {}
    by_word = defaultdict(list)
    for net, number in layout_numbers.items():
        if number not in by_number and layout_source(net) is not None:
            by_number[number] = net
            word = layout_words[net]
            if word not in (0, MASK) and len(by_word[word]) < 3:
                by_word[word].append(net)

    # Nets of the new cones, and the layout nets that may compute them
    # The cones are walked from each changed endpoint and each new register down to nets that the
    # layout has with the same structure. Every other net with a layout net of equal or opposite
    # simulation is put to the solver.
    roots = [new_points[point][1] for point in changed if not (point[0] == "register" and point[2] == "CLK")]
    for key in added:
        instance = new.instances[new_registers[key]]
        roots += [net for pin, net in instance["pins"].items()
                  if pin != "CLK" and library.direction(instance["master"], pin) == "input"]
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen or net not in new_numbers or new_numbers[net] in by_number:
            continue
        seen.add(net)
        instance = prover.gate(new, net)
        if instance is None:
            continue
        word = new_words[net]
        for inverted, candidates in ((False, by_word.get(word, [])), (True, by_word.get(word ^ MASK, []))):
            for layout_net in candidates:
                prover.ask((net, layout_net, inverted), layout_net, net, inverted)
        stack.extend(instance["pins"].get(pin, "1'b0") for pin in library.kinds[instance["master"]]["inputs"])
    matches = {}
    for (net, layout_net, inverted), equal in prover.run(work + ".cones.smt2").items():
        if equal and net not in matches:
            matches[net] = (layout_net, inverted)

    # New cones
    cells = []
    made = {}
    counters = defaultdict(int)
    inverter = environment.get("PATCH_INVERTER", "sg13g2_inv_1")

    def fresh(kind):
        counters[kind] += 1
        return f"{prefix}{kind}{counters[kind]}"

    def new_cell(master, output_pin, inputs):
        output = fresh("net_")
        cells.append({"name": fresh("cell_"), "master": master, "output": [output_pin, output], "inputs": inputs})
        return {"kind": "new", "net": output}

    def source(net):
        if net.startswith("1'b"):
            return {"kind": "const", "value": int(net[-1])}
        if net in new.inputs:
            return {"kind": "port", "name": net}
        number = new_numbers.get(net)
        if number is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        if number in by_number:
            return layout_source(by_number[number])
        if net in made:
            return made[net]
        if net in matches:
            layout_net, inverted = matches[net]
            made[net] = layout_source(layout_net) if not inverted else \
                new_cell(inverter, library.kinds[inverter]["output"],
                         {library.kinds[inverter]["inputs"][0]: layout_source(layout_net)})
            return made[net]
        # A leaf's number passes through buffers, so the leaf is taken from the number, not the driver.
        node = signatures.nodes[number]
        if node[0] == "const":
            return {"kind": "const", "value": node[1]}
        if node[0] == "input":
            return {"kind": "port", "name": node[1]}
        if node[0] == "macro":
            return {"kind": "pin", "inst": node[1], "pin": node[2]}
        if node[0] == "register":
            return {"kind": "pin", "inst": layout_registers.get(node[1], new_registers.get(node[1])), "pin": node[2]}
        if node[0] == "undriven":
            raise ValueError(f"net {net} of the new netlist has no driver")
        instance = new.instances[new.drivers[net][0]]
        kind = library.kinds[instance["master"]]
        inputs = {}
        made[net] = new_cell(instance["master"], kind["output"], inputs)
        for pin_name in kind["inputs"]:
            inputs[pin_name] = source(instance["pins"].get(pin_name, "1'b0"))
        return made[net]

    # A register's clock comes from the tree leaf of a layout register on the same clock, which
    # the placement step picks by distance.
    def clock_source(key, net):
        number = new_numbers.get(net)
        siblings = [layout_registers[other] for other, name in new_registers.items()
                    if other in layout_registers and other != key
                    and not library.is_clock_gate(new.instances[name]["master"])
                    and new_numbers.get(new.instances[name]["pins"].get("CLK")) == number]
        if not siblings:
            raise ValueError(f"no register of the layout shares the clock of {key}")
        return {"kind": "clock", "siblings": sorted(siblings)}

    connections = []
    for owner, name, pin in changed:
        point = (owner, name, pin)
        net = new_points[point][1]
        target = clock_source(name, net) if owner == "register" and pin == "CLK" else source(net)
        if owner == "output":
            connections.append({"port": name, "source": target})
        else:
            connections.append({"inst": layout_points[point][2], "pin": pin, "source": target})

    registers_added = []
    for key in added:
        name = new_registers[key]
        instance = new.instances[name]
        if name in layout.instances:
            sys.exit(f"cone_diff: new register {name} has the name of a cell of the layout")
        inputs, outputs = {}, {}
        for pin, net in instance["pins"].items():
            if library.direction(instance["master"], pin) == "input":
                inputs[pin] = clock_source(key, net) if pin == "CLK" else source(net)
            elif net in layout_nets:
                outputs[pin] = fresh("net_")
            else:
                outputs[pin] = net
        registers_added.append({"name": name, "master": instance["master"], "inputs": inputs, "outputs": outputs})

    # Patch, one Tcl list a line, every name in braces
    # Cells first, then their inputs, the endpoints and the registers that go.
    def braced(*words):
        return " ".join("{" + str(word) + "}" for word in words)

    def source_words(value):
        if value["kind"] == "pin":
            return braced("pin", value["inst"], value["pin"])
        if value["kind"] == "port":
            return braced("port", value["name"])
        if value["kind"] == "const":
            return braced("const", value["value"])
        if value["kind"] == "new":
            return braced("new", value["net"])
        return braced("clock", *value["siblings"])

    lines = []
    for register in registers_added:
        lines.append(braced("register", register["name"], register["master"],
                            *[word for pin, net in register["outputs"].items() for word in (pin, net)]))
    for cell in cells:
        lines.append(braced("cell", cell["name"], cell["master"], *cell["output"]))
    for item in registers_added + cells:
        for pin, value in item["inputs"].items():
            lines.append(braced("input", item["name"], pin) + " " + source_words(value))
    for entry in connections:
        if "port" in entry:
            lines.append(braced("port", entry["port"]) + " " + source_words(entry["source"]))
        else:
            lines.append(braced("connect", entry["inst"], entry["pin"]) + " " + source_words(entry["source"]))
    for key in removed:
        lines.append(braced("remove", layout_registers[key]))
    with open(environment["OUT"], "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))

    # Figures
    owners = sorted({point[:2] for point in changed})
    sources = [entry["source"] for entry in connections] + \
        [value for cell in cells + registers_added for value in cell["inputs"].values()]
    figures = [
        ("registers_base", len(base_registers)),
        ("registers_new", len(new_registers)),
        ("rtl_registers_changed", sum(1 for owner in synth_owners if owner[0] == "register")),
        ("rtl_registers_added", len(set(new_registers) - set(base_registers))),
        ("rtl_registers_removed", len(set(base_registers) - set(new_registers))),
        ("rtl_macros_changed", sum(1 for owner in synth_owners if owner[0] == "macro")),
        ("rtl_output_ports_changed", sum(1 for owner in synth_owners if owner[0] == "output")),
        ("rtl_endpoints_restructured", len(synth_restructured)),
        ("rtl_endpoints_changed", len(synth_changed)),
        ("layout_registers_changed", sum(1 for owner in owners if owner[0] == "register")),
        ("layout_registers_added", len(added)),
        ("layout_registers_removed", len(removed)),
        ("layout_macros_changed", sum(1 for owner in owners if owner[0] == "macro")),
        ("layout_output_ports_changed", sum(1 for owner in owners if owner[0] == "output")),
        ("layout_endpoints_changed", len(changed)),
        ("proofs_unsettled", synth_prover.unsettled + prover.unsettled),
        ("cone_nets_found_in_layout", len(matches)),
        ("cells_new", len(cells)),
        ("inputs_from_layout_cells", sum(1 for value in sources if value["kind"] == "pin")),
    ]
    with open(environment["REPORT"], "w") as report:
        for name, value in figures:
            report.write(f"{name} {value}\n")
        for owner, name, pin in synth_changed:
            report.write(f"rtl_changed {owner} {name} {pin}\n")
        for owner, name, pin in changed:
            report.write(f"layout_changed {owner} {name} {pin}\n")
        for key in added:
            report.write(f"added register {new_registers[key]}\n")
        for key in removed:
            report.write(f"removed register {layout_registers[key]}\n")
    for name, value in figures:
        print(f"{name} {value}")


if __name__ == "__main__":
    main()
