#!/usr/bin/env python3
# Functional ECO cones

import argparse
import gzip
import hashlib
import re
import sys
import time
from collections import defaultdict

START = time.time()


class EcoError(Exception):
    pass


def progress(text):
    print(f"eco_cones: {time.time() - START:6.1f} s  {text}", flush=True)


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).digest()


# Liberty

LIBERTY_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){}]*)\)\s*\{'
    r'|(\})'
    r'|\b(direction|function|next_state|clocked_on|clock_gating_integrated_cell|clock_gate_enable_pin'
    r'|clock_gate_test_pin|clock_gate_clock_pin|clock_gate_out_pin|bus_type|bit_from|bit_to|clock'
    r'|state_function|enable)\s*:\s*("[^"]*"|[^;{}]*);')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.order = []
        self.buses = {}
        self.sequential = False
        self.clock_gate = False
        self.clocks = set()
        self.roles = {}
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.tables = {}
        self.trees = {}
        self.key = None


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    types = {}
    opened = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, args, close, attribute, value = match.groups()
        if close:
            if not stack:
                raise EcoError(f"{path}: unbalanced braces near offset {match.start()}")
            stack.pop()
            continue
        if group:
            opened += 1
            name = args.strip().strip('"')
            stack.append([group, name, {}])
            if group == "cell":
                cells[name] = Cell(name)
            elif group in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                cell = cells[stack[-2][1]]
                cell.pins[name] = {}
                cell.order.append(name)
                if group == "bus":
                    cell.buses[name] = None
            elif group in ("ff", "latch") and len(stack) >= 2 and stack[-2][0] == "cell":
                cells[stack[-2][1]].sequential = True
            elif group == "type":
                types[name] = stack[-1][2]
            continue
        value = value.strip().strip('"').strip()
        if not stack:
            continue
        top = stack[-1]
        top[2][attribute] = value
        if top[0] in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
            cell = cells[stack[-2][1]]
            cell.pins[top[1]][attribute] = value
        elif top[0] in ("ff", "latch") and attribute in ("clocked_on", "enable") and len(stack) >= 2:
            for name in re.findall(r"[A-Za-z_]\w*", value):
                cells[stack[-2][1]].clocks.add(name)
        elif top[0] == "cell" and attribute == "clock_gating_integrated_cell":
            cells[top[1]].clock_gate = True
        elif top[0] == "type" and top[1] in types:
            types[top[1]][attribute] = value
    if stack:
        raise EcoError(f"{path}: {len(stack)} groups left open at the end")
    braces = text.count("{")
    if braces != opened:
        raise EcoError(f"{path}: {braces} opening braces but {opened} group headers understood")
    return types


def bus_indices(cell, pin, types):
    type_name = cell.pins[pin].get("bus_type")
    if type_name not in types:
        raise EcoError(f"cell {cell.name}: bus {pin} has no known bus_type")
    first = int(types[type_name]["bit_from"])
    last = int(types[type_name]["bit_to"])
    step = -1 if first > last else 1
    return list(range(first, last + step, step))


def parse_function(text, names):
    """Return the truth table of a Liberty function as an integer over the given inputs."""
    size = len(names)
    rows = 1 << size
    full = (1 << rows) - 1
    patterns = {}
    for index, name in enumerate(names):
        value = 0
        for row in range(rows):
            if (row >> index) & 1:
                value |= 1 << row
        patterns[name] = value
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise EcoError(f"cannot read function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
        elif token == "!":
            value = full & ~primary()
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in patterns:
            value = patterns[token]
        else:
            raise EcoError(f"unknown name {token} in function '{text}'")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value |= xor()
        return value

    value = expression()
    if position != len(tokens):
        raise EcoError(f"trailing text in function '{text}'")
    return value


def parse_tree(text):
    """Return a Liberty function as a tree of ('var', name), ('const', v), ('not', x), ('and', [..]),
    ('or', [..]) and ('xor', [..])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = ("not", primary())
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("var", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def xor():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    return expression()


def parity_tree(table, names):
    """An exclusive-or tree where a table is the parity of some inputs or its complement."""
    size = len(names)
    if size < 2:
        return None
    full = (1 << (1 << size)) - 1
    for mask in range(3, 1 << size):
        if bin(mask).count("1") < 2:
            continue
        parity = 0
        for row in range(1 << size):
            if bin(row & mask).count("1") % 2:
                parity |= 1 << row
        chosen = [("var", names[index]) for index in range(size) if (mask >> index) & 1]
        if table == parity:
            return ("xor", chosen)
        if table == full & ~parity:
            return ("not", ("xor", chosen))
    return None


BASE_NAME = re.compile(r"^(.*?)(x\d+[a-z]*|xp\d+[a-z]*)?(_ASAP7_75t_(R|L|SL|SRAM))$")


def base_name(master):
    match = BASE_NAME.match(master)
    return match.group(1) if match else master


def classify(cell, types):
    """Sort a Liberty cell into a kind and work out its inputs, outputs and symmetry."""
    for pin in cell.order:
        direction = cell.pins[pin].get("direction")
        if direction not in ("input", "output"):
            if cell.pins[pin].get("direction") is None and pin in ("VDD", "VSS"):
                continue
            if direction == "internal":
                continue
            raise EcoError(f"cell {cell.name}: pin {pin} has direction {direction}")
        if pin in cell.buses:
            cell.buses[pin] = bus_indices(cell, pin, types)
        (cell.inputs if direction == "input" else cell.outputs).append(pin)
    if cell.clock_gate:
        cell.kind = "clock_gate"
        for pin in cell.order:
            for role in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if cell.pins[pin].get(role) == "true":
                    cell.roles[role.split("_")[2]] = pin
        for role in ("enable", "test", "clock", "out"):
            if role not in cell.roles:
                raise EcoError(f"clock gate {cell.name} has no {role} pin")
    elif cell.sequential:
        cell.kind = "register"
    elif cell.buses or any("function" not in cell.pins[pin] for pin in cell.outputs) or not cell.outputs:
        cell.kind = "macro"
        for pin in cell.inputs:
            if cell.pins[pin].get("clock") == "true":
                cell.clocks.add(pin)
    else:
        cell.kind = "logic"
        size = len(cell.inputs)
        if size > 10:
            raise EcoError(f"cell {cell.name} has {size} inputs, too many for a truth table")
        for pin in cell.outputs:
            cell.tables[pin] = parse_function(cell.pins[pin]["function"], cell.inputs)
            cell.trees[pin] = parity_tree(cell.tables[pin], cell.inputs) or parse_tree(cell.pins[pin]["function"])
    cell.key = base_name(cell.name)


def check_families(cells, used):
    """Give masters of one base name one key only where their pins and functions agree."""
    families = defaultdict(list)
    for name in used:
        families[cells[name].key].append(cells[name])
    for key, members in families.items():
        first = members[0]
        for cell in members[1:]:
            same = (cell.kind == first.kind and cell.inputs == first.inputs and cell.outputs == first.outputs
                    and cell.tables == first.tables and cell.roles == first.roles)
            if not same:
                progress(f"masters {first.name} and {cell.name} differ in function, so each keeps its own name")
                for member in members:
                    member.key = member.name
                break


# Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.S | re.X)


def tokenize(path):
    with open(path, errors="replace") as channel:
        text = channel.read()
    tokens = []
    position = 0
    for match in VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise EcoError(f"{path}:{line}: cannot read '{text[position:position + 30].strip()}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], position))
        else:
            tokens.append((kind, value, position))
    if position != len(text):
        raise EcoError(f"{path}: cannot read the text after offset {position}")
    return tokens, text


def constant_bits(text):
    """Bits of a sized or plain number, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        width = max(value.bit_length(), 1)
        return [("$const", (value >> bit) & 1) for bit in reversed(range(width))]
    width_text, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise EcoError(f"constant {text} holds x or z bits")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(width_text) if width_text else max(value.bit_length(), 1)
    return [("$const", (value >> bit) & 1) for bit in reversed(range(width))]


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.top = None
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse(top)

    def fail(self, token, text):
        raise EcoError(f"{self.path}:{self.text.count(chr(10), 0, token[2]) + 1}: {text}")

    def parse(self, top):
        self.tokens, self.text = tokenize(self.path)
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            token = self.take()
            if token[1] != "module":
                self.fail(token, f"expected a module, found '{token[1]}'")
            modules += 1
            if modules > 1:
                self.fail(token, "more than one module: only flat netlists are read")
            self.parse_module()
        if modules == 0:
            raise EcoError(f"{self.path}: no module")
        if top and self.top != top:
            raise EcoError(f"{self.path}: the module is {self.top}, not {top}")
        del self.tokens
        del self.text

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise EcoError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            self.fail(token, f"expected '{expected}', found '{token[1]}'")
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def parse_module(self):
        self.top = self.take()[1]
        if self.peek() == "#":
            self.fail(self.tokens[self.position], "module parameters are not supported")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token[0] != "name":
                    self.fail(token, "expected a port name")
                self.port_order.append(token[1])
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.parse_declaration(token)
            elif word == "assign":
                self.parse_assign()
            elif token[0] == "name":
                self.parse_instance(token)
            else:
                self.fail(token, f"cannot read '{word}' here")
        for name in self.port_order:
            if name not in self.ports:
                raise EcoError(f"{self.path}: port {name} has no direction")

    def parse_range(self):
        self.take("[")
        first = int(self.take()[1])
        self.take(":")
        last = int(self.take()[1])
        self.take("]")
        return first, last

    def parse_declaration(self, token):
        direction = token[1]
        if direction == "inout":
            self.fail(token, "inout ports are not supported")
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bounds = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if name[0] != "name":
                self.fail(name, "expected a name in a declaration")
            if name[1] in self.ranges and self.ranges[name[1]] != bounds:
                self.fail(name, f"{name[1]} is declared twice with different widths")
            self.ranges[name[1]] = bounds
            if direction != "wire":
                self.ports[name[1]] = direction
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def bits_of(self, name, token):
        if name not in self.ranges:
            self.fail(token, f"{name} is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [(name, None)]
        first, last = bounds
        step = -1 if first > last else 1
        return [(name, index) for index in range(first, last + step, step)]

    def parse_expression(self):
        token = self.take()
        if token[1] == "{":
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.parse_list("}")
                self.take("}")
                return inner * count
            return self.parse_list("}")
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] != "name":
            self.fail(token, f"cannot read '{token[1]}' in an expression")
        name = token[1]
        if self.peek() != "[":
            return self.bits_of(name, token)
        self.take("[")
        first = int(self.take()[1])
        if self.peek() == ":":
            self.take(":")
            last = int(self.take()[1])
        else:
            last = first
        self.take("]")
        known = {index for _, index in self.bits_of(name, token)}
        step = -1 if first > last else 1
        indices = list(range(first, last + step, step))
        if not set(indices) <= known:
            self.fail(token, f"{name}[{first}:{last}] lies outside its declaration")
        return [(name, index) for index in indices]

    def parse_list(self, closing):
        bits = []
        while True:
            bits.extend(self.parse_expression())
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(closing)
            return bits

    def parse_assign(self):
        while True:
            left = self.parse_expression()
            self.take("=")
            right = self.parse_expression()
            if len(right) < len(left):
                right = [("$const", 0)] * (len(left) - len(right)) + right
            self.assigns.append((left, right[len(right) - len(left):]))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def parse_instance(self, token):
        master = token[1]
        if self.peek() == "#":
            self.fail(token, f"parameters on instance of {master} are not supported")
        name = self.take()
        if name[0] != "name":
            self.fail(name, f"expected an instance name after {master}")
        if name[1] in self.instances:
            self.fail(name, f"instance {name[1]} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_expression_list()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name[1]] = (master, pins)

    def parse_expression_list(self):
        bits = self.parse_expression()
        if self.peek() == ",":
            self.fail(self.tokens[self.position], "a pin takes one expression")
        return bits


# Connectivity and hashing

class Design:
    """A netlist bound to its cells, with every net's driver, loads and hash."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.parent = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.hashes = {}
        self.order = []
        self.bind()

    def find(self, bit):
        parent = self.parent
        root = bit
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(bit, bit) != root:
            parent[bit], bit = root, parent[bit]
        return root

    def union(self, first, second):
        a = self.find(first)
        b = self.find(second)
        if a == b:
            return
        # Keep constants and ports as the name of a joined net
        if a[0] == "$const" or (a[0] in self.netlist.ports and b[0] != "$const"):
            self.parent[b] = a
        else:
            self.parent[a] = b

    def bind(self):
        netlist = self.netlist
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        for name in netlist.port_order:
            direction = netlist.ports[name]
            for bit in netlist.bits_of(name, None):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net].append(("port", bit))
                else:
                    self.loads[net].append(("port", bit))
        self.used_masters = set()
        for instance, (master, pins) in netlist.instances.items():
            if master not in self.cells:
                raise EcoError(f"{netlist.path}: instance {instance} is of {master}, which no library holds")
            cell = self.cells[master]
            self.used_masters.add(master)
            for pin, bits in pins.items():
                if pin not in cell.pins:
                    raise EcoError(f"{netlist.path}: {master} has no pin {pin} (instance {instance})")
                if not bits:
                    continue
                if pin in cell.buses:
                    indices = cell.buses[pin]
                    if len(indices) != len(bits):
                        raise EcoError(f"{netlist.path}: {instance}.{pin} joins {len(bits)} bits to a bus of {len(indices)}")
                    names = [f"{pin}[{index}]" for index in indices]
                else:
                    if len(bits) != 1:
                        raise EcoError(f"{netlist.path}: {instance}.{pin} joins {len(bits)} bits to a single pin")
                    names = [pin]
                output = cell.pins[pin].get("direction") == "output"
                for pin_name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(instance, pin_name)] = net
                    if output:
                        self.drivers[net].append(("pin", instance, pin_name, pin))
                    else:
                        self.loads[net].append(("pin", instance, pin_name, pin))
        for net, drivers in self.drivers.items():
            if net[0] == "$const" and drivers:
                raise EcoError(f"{netlist.path}: a constant is driven by {describe(drivers[0])}")
            if len(drivers) > 1:
                raise EcoError(f"{netlist.path}: net {net_text(net)} has {len(drivers)} drivers: "
                               + ", ".join(describe(driver) for driver in drivers[:3]))

    def driver(self, net):
        if net[0] == "$const":
            return ("const", net[1])
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def hash_of(self, net):
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            needed = self.inputs_needed(current)
            missing = [other for other in needed if other not in self.hashes]
            if missing:
                if current in visiting:
                    raise EcoError(f"{self.label}: combinational loop through net {net_text(current)}")
                visiting.add(current)
                stack.extend(missing)
                continue
            self.hashes[current] = self.compute(current)
            self.order.append(current)
            visiting.discard(current)
            stack.pop()
        return self.hashes[net]

    def inputs_needed(self, net):
        driver = self.driver(net)
        if driver is None or driver[0] in ("const", "port"):
            return []
        instance = driver[1]
        cell = self.cell_of(instance)
        if cell.kind in ("register", "macro"):
            return []
        if cell.kind == "clock_gate":
            pins = [cell.roles["clock"], cell.roles["enable"], cell.roles["test"]]
        else:
            pins = cell.inputs
        needed = []
        for pin in pins:
            other = self.pin_net.get((instance, pin))
            if other is None:
                raise EcoError(f"{self.label}: input {instance}.{pin} is not connected")
            needed.append(other)
        return needed

    def compute(self, net):
        driver = self.driver(net)
        if driver is None:
            if self.loads.get(net):
                raise EcoError(f"{self.label}: net {net_text(net)} has loads but no driver")
            return leaf("open", net)
        if driver[0] == "const":
            return TRUE if driver[1] else FALSE
        if driver[0] == "port":
            return leaf("port", driver[1])
        _, instance, pin_name, pin = driver
        cell = self.cell_of(instance)
        if cell.kind == "register":
            return leaf("register", instance, pin_name)
        if cell.kind == "macro":
            return leaf("macro", instance, pin_name)
        if cell.kind == "clock_gate":
            values = [self.hashes[self.pin_net[(instance, cell.roles[role])]] for role in ("clock", "enable", "test")]
            return leaf("clock_gate", cell.key, *values)
        values = {input_pin: self.hashes[self.pin_net[(instance, input_pin)]] for input_pin in cell.inputs}
        return evaluate(cell.trees[pin], values)


# A net's hash is a literal of a normalized graph of AND and exclusive-or nodes: a node id and
# an inversion bit. AND and exclusive-or nodes take their inputs as a sorted set, flattened
# through inputs of their own kind, so that buffers, inverter pairs, De Morgan forms and the
# order and grouping of AND, OR and exclusive-or inputs give one hash. Each rewrite is an
# identity, so equal hashes mean equal functions of the same leaves.
TRUE_NODE = digest("true")
TRUE = (TRUE_NODE, False)
FALSE = (TRUE_NODE, True)
NODE_KIND = {}


def literal_not(literal):
    return (literal[0], not literal[1])


def node_id(kind, children):
    return hashlib.blake2b(kind.encode() + b"".join(node + (b"1" if negated else b"0")
                                                    for node, negated in children), digest_size=12).digest()


def make_and(literals):
    children = set()
    for literal in literals:
        if literal == TRUE:
            continue
        if literal == FALSE:
            return FALSE
        kind = NODE_KIND.get(literal[0])
        if not literal[1] and kind is not None and kind[0] == "and":
            children.update(kind[1])
        else:
            children.add(literal)
    for literal in children:
        if literal_not(literal) in children:
            return FALSE
    if not children:
        return TRUE
    if len(children) == 1:
        return next(iter(children))
    ordered = tuple(sorted(children))
    node = node_id("and", ordered)
    NODE_KIND.setdefault(node, ("and", frozenset(ordered)))
    return (node, False)


def make_xor(literals):
    inverted = False
    counts = defaultdict(int)
    for literal in literals:
        if literal[0] == TRUE_NODE:
            inverted ^= literal == TRUE
            continue
        if literal[1]:
            inverted = not inverted
            literal = (literal[0], False)
        kind = NODE_KIND.get(literal[0])
        if kind is not None and kind[0] == "xor":
            for child in kind[1]:
                counts[child] += 1
        else:
            counts[literal] += 1
    children = tuple(sorted(literal for literal, count in counts.items() if count % 2))
    if not children:
        return FALSE if not inverted else TRUE
    if len(children) == 1:
        return (children[0][0], inverted)
    node = node_id("xor", children)
    NODE_KIND.setdefault(node, ("xor", children))
    return (node, inverted)


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return TRUE if tree[1] else FALSE
    if kind == "not":
        return literal_not(evaluate(tree[1], values))
    parts = [evaluate(part, values) for part in tree[1]]
    if kind == "and":
        return make_and(parts)
    if kind == "or":
        return literal_not(make_and([literal_not(part) for part in parts]))
    return make_xor(parts)


def leaf(*parts):
    return (digest(*parts), False)


# Functional matching

class TooLarge(Exception):
    pass


class Diagrams:
    """Reduced ordered binary decision diagrams over the leaves of both netlists.

    One table serves both netlists, so two nets have the same diagram exactly when they compute
    the same function of the leaves. Nets whose diagram grows past the limit get none."""

    def __init__(self, node_limit=4000000, step_limit=20000):
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.node_limit = node_limit
        self.step_limit = step_limit
        self.budget = 0
        self.leaves = {}

    def variable(self, level):
        return self.node(level, 0, 1)

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is not None:
            return found
        self.budget -= 1
        if self.budget < 0:
            raise TooLarge()
        self.level.append(level)
        self.low.append(low)
        self.high.append(high)
        self.unique[key] = len(self.low) - 1
        return len(self.low) - 1

    def apply(self, operation, first, second):
        if operation == 0:
            if first == 0 or second == 0:
                return 0
            if first == 1:
                return second
            if second == 1 or first == second:
                return first
        else:
            if first == 0:
                return second
            if second == 0:
                return first
            if first == second:
                return 0
        if first > second:
            first, second = second, first
        key = (operation, first, second)
        found = self.cache.get(key)
        if found is not None:
            return found
        level_first = self.level[first]
        level_second = self.level[second]
        level = min(level_first, level_second)
        if level_first == level:
            first_low, first_high = self.low[first], self.high[first]
        else:
            first_low = first_high = first
        if level_second == level:
            second_low, second_high = self.low[second], self.high[second]
        else:
            second_low = second_high = second
        result = self.node(level, self.apply(operation, first_low, second_low),
                           self.apply(operation, first_high, second_high))
        self.cache[key] = result
        return result

    def invert(self, value):
        return self.apply(1, value, 1)

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.invert(self.evaluate(tree[1], values))
        parts = [self.evaluate(part, values) for part in tree[1]]
        if kind == "and":
            result = 1
            for part in parts:
                result = self.apply(0, result, part)
        elif kind == "or":
            result = 1
            for part in parts:
                result = self.apply(0, result, self.invert(part))
            result = self.invert(result)
        else:
            result = 0
            for part in parts:
                result = self.apply(1, result, part)
        return result

    def compute(self, design, leaf_order, needed, shared_budget=False):
        """Diagram of every needed net of a design that stays within the limits. With a shared
        budget, all nets draw on one budget and running out of it ends the whole computation."""
        diagrams = {}
        for net in design.order:
            if net not in needed:
                continue
            value = design.hashes[net]
            if value[0] == TRUE_NODE:
                diagrams[net] = 1 if value == TRUE else 0
                continue
            driver = design.driver(net)
            cell = design.cell_of(driver[1]) if driver is not None and driver[0] == "pin" else None
            if cell is None or cell.kind != "logic":
                if value[0] not in self.leaves:
                    if not shared_budget:
                        self.budget = 2
                    self.leaves[value[0]] = self.variable(leaf_order(value[0]))
                if not shared_budget:
                    self.budget = 2
                diagrams[net] = self.invert(self.leaves[value[0]]) if value[1] else self.leaves[value[0]]
                continue
            inputs = {}
            for pin in cell.inputs:
                inputs[pin] = diagrams.get(design.pin_net[(driver[1], pin)])
            if any(item is None for item in inputs.values()) or len(self.low) >= self.node_limit:
                diagrams[net] = None
                continue
            if shared_budget:
                diagrams[net] = self.evaluate(cell.trees[driver[3]], inputs)
                continue
            self.budget = self.step_limit
            try:
                diagrams[net] = self.evaluate(cell.trees[driver[3]], inputs)
            except (TooLarge, RecursionError):
                diagrams[net] = None
            if len(self.cache) > 4 * self.node_limit:
                self.cache.clear()
        return diagrams


SIGNATURE_BITS = 512
CUT_VARIABLES = 16
CONE_GATES = 600


def simulate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ simulate(tree[1], values, full)
    parts = [simulate(part, values, full) for part in tree[1]]
    if kind == "and":
        result = full
        for part in parts:
            result &= part
    elif kind == "or":
        result = 0
        for part in parts:
            result |= part
    else:
        result = 0
        for part in parts:
            result ^= part
    return result


def variable_pattern(index, count):
    """Truth-table column of one variable among count, as an integer of 2**count bits."""
    rows = 1 << count
    period = 1 << (index + 1)
    unit = ((1 << (1 << index)) - 1) << (1 << index)
    return unit * (((1 << rows) - 1) // ((1 << period) - 1))


def fan_in(design, roots):
    """Every net in the combinational fan-in of some nets."""
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        driver = design.driver(net)
        if driver is None or driver[0] != "pin":
            continue
        cell = design.cell_of(driver[1])
        if cell.kind == "logic":
            stack.extend(design.pin_net[(driver[1], pin)] for pin in cell.inputs)
    return found


class Matcher:
    """Proves new-netlist nets equal to old-netlist nets.

    Random simulation of both netlists from the same leaf values proposes old nets for a new
    net, and each proposal is proved by comparing complete truth tables of both cones, cut at
    new nets already proved equal to old nets. A net is matched only on a proof."""

    def __init__(self, old, new, available_nets, old_roots, new_roots, proof_seconds):
        self.old = old
        self.new = new
        self.available = available_nets
        self.full = (1 << SIGNATURE_BITS) - 1
        self.old_signatures = self.sign(old)
        self.new_signatures = self.sign(new)

        # Order the leaves by bit index first, so that the bits of adders and comparators interleave
        keys = {}
        for design in (old, new):
            for net in design.order:
                value = design.hashes[net]
                if value[0] in keys or value[0] == TRUE_NODE:
                    continue
                driver = design.driver(net)
                if driver is None or driver[0] == "port":
                    name = net_text(driver[1]) if driver else net_text(net)
                elif design.cell_of(driver[1]).kind != "logic":
                    name = driver[1] + "/" + driver[2]
                else:
                    continue
                indices = re.findall(r"\[(\d+)\]", name)
                keys[value[0]] = (int(indices[-1]) if indices else -1, name)
        levels = {leaf: level for level, leaf in enumerate(sorted(keys, key=lambda leaf: keys[leaf]))}
        self.diagrams = Diagrams()
        progress(f"decision diagrams over {len(levels)} leaves")
        self.old_diagrams = self.diagrams.compute(old, levels.__getitem__, fan_in(old, old_roots))
        self.new_diagrams = self.diagrams.compute(new, levels.__getitem__, fan_in(new, new_roots))
        missing = sum(1 for value in self.old_diagrams.values() if value is None) + \
            sum(1 for value in self.new_diagrams.values() if value is None)
        progress(f"{len(self.diagrams.low)} diagram nodes; {missing} nets too large for a diagram")
        self.by_diagram = {}
        for literal, nets in available_nets.items():
            diagram = self.old_diagrams.get(nets[0])
            if diagram is not None:
                self.by_diagram.setdefault(diagram, nets[0])
        self.images = {}
        self.mapped = {}
        self.learned = 0
        self.skipped = 0
        self.deadline = time.time() + proof_seconds
        self.proofs = 0
        self.proved = 0
        self.by_signature = defaultdict(list)
        for literal, nets in available_nets.items():
            net = nets[0]
            signature = self.old_signatures[net]
            inverted = bool(signature & 1)
            self.by_signature[signature ^ self.full if inverted else signature].append((net, inverted))

    def sign(self, design):
        full = self.full
        signatures = {}
        for net in design.order:
            value = design.hashes[net]
            if value[0] == TRUE_NODE:
                signatures[net] = full if value == TRUE else 0
                continue
            driver = design.driver(net)
            cell = design.cell_of(driver[1]) if driver is not None and driver[0] == "pin" else None
            if cell is None or cell.kind != "logic":
                pattern = int.from_bytes(hashlib.blake2b(value[0] + b"signature",
                                                         digest_size=SIGNATURE_BITS // 8).digest(), "little")
                signatures[net] = pattern ^ full if value[1] else pattern
                continue
            values = {pin: signatures[design.pin_net[(driver[1], pin)]] for pin in cell.inputs}
            signatures[net] = simulate(cell.trees[driver[3]], values, full)
        return signatures

    def structural(self, net):
        value = self.new.hashes[net]
        if value in self.available:
            return (self.available[value][0], False)
        if literal_not(value) in self.available:
            return (self.available[literal_not(value)][0], True)
        return None

    def image(self, net):
        """The old net and inversion proved equal to a new net, or None."""
        if net in self.images:
            return self.images[net]
        found = self.structural(net)
        diagram = self.new_diagrams.get(net)
        if found is None and diagram is not None:
            if diagram in self.by_diagram:
                found = (self.by_diagram[diagram], False)
            else:
                self.diagrams.budget = self.diagrams.step_limit
                try:
                    complement = self.diagrams.invert(diagram)
                except (TooLarge, RecursionError):
                    complement = None
                if complement in self.by_diagram:
                    found = (self.by_diagram[complement], True)
        if found is not None:
            self.images[net] = found
            return found
        return self.mapped.get(net)

    def cone(self, design, root, stop):
        """Gates of a cone in evaluation order and the nets where it stops."""
        gates = []
        stops = []
        seen = set()
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if expanded:
                gates.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            value = design.hashes[net]
            if value[0] == TRUE_NODE:
                continue
            if net != root and stop(net):
                stops.append(net)
                continue
            driver = design.driver(net)
            cell = design.cell_of(driver[1]) if driver is not None and driver[0] == "pin" else None
            if cell is None or cell.kind != "logic":
                if design is self.new:
                    return None
                stops.append(net)
                continue
            if len(gates) + len(stack) > CONE_GATES:
                return None
            stack.append((net, True))
            for pin in cell.inputs:
                stack.append((design.pin_net[(driver[1], pin)], False))
        return gates, stops

    def evaluate(self, design, gates, inputs, full):
        values = dict(inputs)
        for net in gates:
            value = design.hashes[net]
            if value[0] == TRUE_NODE:
                values[net] = full if value == TRUE else 0
                continue
            driver = design.driver(net)
            cell = design.cell_of(driver[1])
            pins = {}
            for pin in cell.inputs:
                other = design.pin_net[(driver[1], pin)]
                if other not in values:
                    constant = design.hashes[other]
                    values[other] = full if constant == TRUE else 0
                pins[pin] = values[other]
            values[net] = simulate(cell.trees[driver[3]], pins, full)
        return values

    def prove(self, net, old_net, inverted, limit=CUT_VARIABLES):
        """True when a new net equals an old net, inverted or not, for every value of the cut."""
        self.proofs += 1
        new_cone = self.cone(self.new, net, lambda other: self.image(other) is not None)
        if new_cone is None:
            return False
        new_gates, new_stops = new_cone
        images = {other: self.image(other) for other in new_stops}
        cut = {image[0] for image in images.values()}
        old_cone = self.cone(self.old, old_net, lambda other: other in cut)
        if old_cone is None:
            return False
        old_gates, old_stops = old_cone
        variables = sorted(cut | set(old_stops), key=net_text)
        if len(variables) > limit:
            return False
        count = len(variables)
        full = (1 << (1 << count)) - 1
        patterns = {variable: variable_pattern(index, count) for index, variable in enumerate(variables)}
        if old_gates:
            old_values = self.evaluate(self.old, old_gates, {stop: patterns[stop] for stop in old_stops}, full)
            old_value = old_values[old_net]
        else:
            old_value = patterns[old_net]
        inputs = {}
        for other, (image, flip) in images.items():
            inputs[other] = patterns[image] ^ full if flip else patterns[image]
        new_value = self.evaluate(self.new, new_gates, inputs, full)[net] if new_gates else inputs[net]
        if inverted:
            old_value ^= full
        if new_value == old_value:
            self.proved += 1
            return True
        return False

    def match(self, net):
        """Find and prove an old net equal to a new net, cut at nets already matched."""
        if self.image(net) is not None or self.new.hashes[net][0] == TRUE_NODE:
            return
        if self.new_diagrams.get(net) is not None:
            return
        signature = self.new_signatures[net]
        inverted = bool(signature & 1)
        for old_net, old_inverted in self.by_signature.get(signature ^ self.full if inverted else signature, [])[:4]:
            if self.prove(net, old_net, inverted != old_inverted):
                self.mapped[net] = (old_net, inverted != old_inverted)
                return

    def equal(self, net, old_net):
        """True when a new net is proved equal to a given old net."""
        if self.new.hashes[net] == self.old.hashes[old_net]:
            return True
        new_diagram = self.new_diagrams.get(net)
        old_diagram = self.old_diagrams.get(old_net)
        if new_diagram is not None and old_diagram is not None:
            return new_diagram == old_diagram
        if self.new_signatures[net] != self.old_signatures[old_net]:
            return False
        image = self.image(net)
        if image is not None and not image[1] and self.old.hashes[image[0]] == self.old.hashes[old_net]:
            return True
        if self.prove(net, old_net, False):
            return True
        if time.time() > self.deadline:
            self.skipped += 1
            return False
        return self.compare_cones(net, old_net) or self.compare_cones(net, old_net, cut=False)

    def compare_cones(self, net, old_net, step_limit=200000, cut=True):
        """Compare the cones of a new and an old net in a diagram table of their own.

        With a cut, the new cone stops at nets already proved equal to old nets and the old cone
        at those old nets, which become shared variables; without one, both go to the leaves.
        Variables are ordered as a walk of the new cone first meets them. Every pair of inner
        nets that the table shows equal is kept as a proved match."""
        diagrams = Diagrams(node_limit=1 << 40, step_limit=step_limit)
        keys = {}
        cut_nets = set()

        def walk(design, root):
            stack = [(root, False)]
            seen = set()
            order = []
            stops = {}
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                value = design.hashes[current]
                if value[0] == TRUE_NODE:
                    stops[current] = ("const", value == TRUE)
                    continue
                if cut and current != root:
                    if design is self.new:
                        image = self.image(current)
                        if image is not None:
                            cut_nets.add(image[0])
                            stops[current] = ("variable", ("cut", image[0]), image[1])
                            keys.setdefault(("cut", image[0]), len(keys))
                            continue
                    elif current in cut_nets:
                        stops[current] = ("variable", ("cut", current), False)
                        keys.setdefault(("cut", current), len(keys))
                        continue
                driver = design.driver(current)
                cell = design.cell_of(driver[1]) if driver is not None and driver[0] == "pin" else None
                if cell is None or cell.kind != "logic":
                    stops[current] = ("variable", ("leaf", value[0]), value[1])
                    keys.setdefault(("leaf", value[0]), len(keys))
                    continue
                stack.append((current, True))
                stack.extend((design.pin_net[(driver[1], pin)], False) for pin in reversed(cell.inputs))
            return order, stops

        new_order, new_stops = walk(self.new, net)
        old_order, old_stops = walk(self.old, old_net)

        def evaluate(design, order, stops):
            values = {}
            for current, stop in stops.items():
                if stop[0] == "const":
                    values[current] = 1 if stop[1] else 0
                else:
                    variable = variables[stop[1]]
                    values[current] = diagrams.invert(variable) if stop[2] else variable
            for current in order:
                driver = design.driver(current)
                cell = design.cell_of(driver[1])
                inputs = {pin: values[design.pin_net[(driver[1], pin)]] for pin in cell.inputs}
                values[current] = diagrams.evaluate(cell.trees[driver[3]], inputs)
            return values

        diagrams.budget = step_limit
        try:
            variables = {key: diagrams.variable(level) for key, level in keys.items()}
            new_values = evaluate(self.new, new_order, new_stops)
            old_values = evaluate(self.old, old_order, old_stops)
        except (TooLarge, RecursionError):
            return False
        if new_values[net] != old_values[old_net]:
            return False

        # Keep the inner equalities that the table shows
        by_value = {}
        for current in old_order:
            if self.old.hashes[current] in self.available:
                by_value.setdefault(old_values[current], current)
        for current in new_order:
            if current not in self.mapped and self.image(current) is None and new_values[current] in by_value:
                self.mapped[current] = (by_value[new_values[current]], False)
                self.learned += 1
        return True


def net_text(net):
    name, index = net
    if name == "$const":
        return f"1'b{index}"
    return name if index is None else f"{name}[{index}]"


def describe(driver):
    if driver[0] == "port":
        return f"port {net_text(driver[1])}"
    if driver[0] == "const":
        return f"constant {driver[1]}"
    return f"{driver[1]}/{driver[2]}"


# Endpoints

def endpoints(design):
    """Every endpoint pin of a design: (kind, instance or port, pin) -> net."""
    found = {}
    netlist = design.netlist
    for instance, (master, pins) in netlist.instances.items():
        cell = design.cells[master]
        if cell.kind == "logic":
            continue
        for pin in cell.inputs:
            names = [f"{pin}[{index}]" for index in cell.buses[pin]] if pin in cell.buses else [pin]
            for pin_name in names:
                net = design.pin_net.get((instance, pin_name))
                if net is None:
                    continue
                if cell.kind == "register":
                    kind = "clock" if pin in cell.clocks else "register"
                elif cell.kind == "clock_gate":
                    kind = {cell.roles["clock"]: "clock", cell.roles["enable"]: "clock_gate_enable",
                            cell.roles["test"]: "clock_gate_test"}.get(pin, "clock_gate_other")
                else:
                    kind = "macro_clock" if pin in cell.clocks else "macro"
                found[(kind, instance, pin_name)] = net
    for name in netlist.port_order:
        if netlist.ports[name] != "output":
            continue
        for bit in netlist.bits_of(name, None):
            found[("port", net_text(bit), None)] = design.find(bit)
    return found


def trace_clock(design, net):
    """The clock gate above a clock net, through buffers, or None for the clock port."""
    seen = 0
    while True:
        seen += 1
        if seen > 64:
            raise EcoError(f"{design.label}: clock net {net_text(net)} is too deep to trace")
        driver = design.driver(net)
        if driver is None:
            raise EcoError(f"{design.label}: clock net {net_text(net)} has no driver")
        if driver[0] == "port":
            return None
        if driver[0] == "const":
            raise EcoError(f"{design.label}: a clock pin is tied to a constant")
        cell = design.cell_of(driver[1])
        if cell.kind == "clock_gate":
            return driver[1]
        if cell.kind == "logic" and len(cell.inputs) == 1 and cell.tables[driver[3]] == 0b10:
            net = design.pin_net[(driver[1], cell.inputs[0])]
            continue
        raise EcoError(f"{design.label}: clock net {net_text(net)} is driven by {driver[1]}, "
                       f"a {cell.name}, which is neither the clock port, a buffer nor a clock gate")


def reached_from(netlist, cells, sources):
    """Instances and endpoint pins that the outputs of some instances reach through logic.

    Clock-tree and repair cells count as logic; the walk stops at registers, clock gates, macros
    and output ports, and skips scan inputs."""
    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit
    for left, right in netlist.assigns:
        for a, b in zip(left, right):
            ra, rb = find(a), find(b)
            if ra != rb:
                parent[ra] = rb
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        for pin, bits in pins.items():
            if cell is None or pin not in cell.pins:
                if bits:
                    raise EcoError(f"{netlist.path}: no library describes pin {pin} of {master} ({instance})")
                continue
            output = cell.pins[pin].get("direction") == "output"
            names = [f"{pin}[{index}]" for index in cell.buses[pin]] if pin in cell.buses and cell.buses[pin] \
                else [pin] * len(bits)
            for name, bit in zip(names, bits):
                if output:
                    outputs[instance].append(find(bit))
                else:
                    loads[find(bit)].append((instance, name, pin))
    ports = defaultdict(list)
    for name in netlist.port_order:
        if netlist.ports[name] == "output":
            for bit in netlist.bits_of(name, None):
                ports[find(bit)].append(net_text(bit))
    instances = set()
    endpoints = set()
    stack = [net for instance in sources for net in outputs.get(instance, [])]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in ports.get(net, []):
            endpoints.add(("port", port, None))
        for instance, name, pin in loads.get(net, []):
            cell = cells[netlist.instances[instance][0]]
            if pin == "SI":
                continue
            if cell.kind == "logic":
                if instance not in instances:
                    instances.add(instance)
                    stack.extend(outputs.get(instance, []))
            else:
                endpoints.add((instance, name))
    return instances, endpoints


# Tcl output

def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}" if value else "{}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}" if value else "{}"
    text = str(value)
    if re.search(r"[{}\\\"]", text):
        raise EcoError(f"cannot write '{text}' as a Tcl word")
    if re.fullmatch(r"[A-Za-z0-9_.:/-]+", text):
        return text
    return "{" + text + "}"


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from two synthesized netlists")
    parser.add_argument("old", help="release netlist that the routed database was built from")
    parser.add_argument("new", help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files of every cell in both netlists (repeat, or give a list in one)")
    parser.add_argument("--routed", help="netlist written from the routed database, to reuse only surviving drivers")
    parser.add_argument("--top", help="name of the top module")
    parser.add_argument("--patch", required=True, help="patch description to write, as a Tcl dictionary")
    parser.add_argument("--summary", required=True, help="readable summary to write")
    parser.add_argument("--prefix", default="eco_", help="prefix of the names of new gates and nets")
    parser.add_argument("--proof-seconds", type=float, default=900,
                        help="time for proofs by decision diagrams; endpoints left unproved count as changed")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except EcoError as error:
        print(f"eco_cones: FAIL: {error}", file=sys.stderr, flush=True)
        sys.exit(1)


def run(arguments):
    # Read the libraries
    cells = {}
    types = {}
    paths = [path for group in arguments.liberty for path in group.split()]
    for path in paths:
        progress(f"reading {path}")
        types.update(read_liberty(path, cells))
    progress(f"{len(cells)} library cells")

    # Read both netlists
    progress(f"reading old netlist {arguments.old}")
    old_netlist = Netlist(arguments.old, arguments.top)
    progress(f"reading new netlist {arguments.new}")
    new_netlist = Netlist(arguments.new, arguments.top)
    if old_netlist.top != new_netlist.top:
        raise EcoError(f"the netlists' tops differ: {old_netlist.top} and {new_netlist.top}")
    if old_netlist.ports != new_netlist.ports or any(
            old_netlist.ranges[name] != new_netlist.ranges[name] for name in old_netlist.ports):
        raise EcoError("the netlists' ports differ, and a functional ECO keeps the ports")
    used = set()
    for netlist in (old_netlist, new_netlist):
        for master, _ in netlist.instances.values():
            if master not in cells:
                raise EcoError(f"{netlist.path}: no library holds {master}")
            used.add(master)
    for master in sorted(used):
        classify(cells[master], types)
    check_families(cells, used)

    old = Design(old_netlist, cells, "old netlist")
    new = Design(new_netlist, cells, "new netlist")
    progress(f"old netlist: {len(old_netlist.instances)} instances; new netlist: {len(new_netlist.instances)} instances")
    for design in (old, new):
        for instance, (master, _) in design.netlist.instances.items():
            if cells[master].kind == "macro" and instance not in (old_netlist.instances if design is new else new_netlist.instances):
                raise EcoError(f"macro {instance} is in only one netlist")

    # Surviving drivers of the routed database
    routed_masters = None
    if arguments.routed:
        progress(f"reading routed netlist {arguments.routed}")
        routed = Netlist(arguments.routed, arguments.top)
        for master, _ in routed.instances.values():
            if master not in cells:
                raise EcoError(f"{arguments.routed}: no library holds {master}")
            if cells[master].kind is None:
                classify(cells[master], types)
        routed_masters = {name: master for name, (master, _) in routed.instances.items()}
        progress(f"routed netlist: {len(routed_masters)} instances")

    # Logic that still reads registers the new netlist removes
    # Such logic can be redundant and so equal in function, but it must not stay in the database
    # once the register is gone: its nets are not reused, and the endpoints it reaches count as
    # changed.
    removed_names = {name for name, (master, _) in old_netlist.instances.items()
                     if cells[master].kind == "register" and name not in new_netlist.instances}
    tainted = set()
    forced = set()
    if removed_names:
        sources = [reached_from(old_netlist, cells, removed_names)]
        if arguments.routed:
            sources.append(reached_from(routed, cells, removed_names))
        for instances, points in sources:
            tainted |= instances
            forced |= points
        progress(f"{len(removed_names)} removed registers still reach {len(tainted)} gates and {len(forced)} endpoints")

    # Hash every net of the old netlist
    progress("hashing the old netlist")
    old_nets = set(old.drivers) | set(old.loads)
    for net in old_nets:
        old.hash_of(net)
    progress(f"hashed {len(old.hashes)} old nets")

    # Simulate the routed netlist beside the old one
    # Timing repair can move an inversion across a gate and keep the gate's name, so a
    # surviving driver is reused only where its net in the routed netlist gives the same
    # values as in the old netlist for the same random leaf values.
    routed_signatures = None
    if arguments.routed:
        routed_design = Design(routed, cells, "routed netlist")
        for net in set(routed_design.drivers) | set(routed_design.loads):
            routed_design.hash_of(net)
        simulator = Matcher.__new__(Matcher)
        simulator.full = (1 << SIGNATURE_BITS) - 1
        old_signatures = simulator.sign(old)
        routed_values = simulator.sign(routed_design)
        routed_signatures = {key: routed_values[net] for key, net in routed_design.pin_net.items()}
        progress("simulated the routed netlist")

    def survives(driver):
        if driver[0] in ("port", "const"):
            return True
        instance = driver[1]
        cell = old.cell_of(instance)
        if instance in tainted:
            return False
        if routed_masters is None or cell.kind == "macro":
            return True
        if instance not in routed_masters:
            return False
        routed_master = routed_masters[instance]
        if cell.kind == "register":
            return True
        routed_value = routed_signatures.get((instance, driver[2]))
        if routed_value is None or routed_value != old_signatures[old.pin_net[(instance, driver[2])]]:
            return False
        return routed_master in cells and cells[routed_master].key == cell.key or base_name(routed_master) == cell.key

    # Old nets by hash, the original driver first and buffers after it
    pairs = defaultdict(list)
    dropped = 0
    for net in old_nets:
        driver = old.driver(net)
        if driver is None:
            continue
        if not survives(driver):
            dropped += 1
            continue
        pairs[old.hashes[net]].append((driver, net))

    def preference(driver):
        if driver[0] in ("port", "const"):
            return (0, "")
        cell = old.cell_of(driver[1])
        buffer = cell.kind == "logic" and len(cell.inputs) == 1
        return (2 if buffer else 1, driver[1], driver[2])
    available = {}
    available_nets = {}
    for value, found in pairs.items():
        found.sort(key=lambda pair: preference(pair[0]))
        available[value] = [driver for driver, _ in found]
        available_nets[value] = [net for _, net in found]
    if routed_masters is not None:
        progress(f"{dropped} old nets have no surviving driver in the routed netlist and are not reused")

    # Hash the new netlist and compare every endpoint
    progress("hashing the new netlist")
    for net in set(new.drivers) | set(new.loads):
        new.hash_of(net)
    old_points = endpoints(old)
    new_points = endpoints(new)
    progress(f"{len(new_points)} endpoints in the new netlist, {len(old_points)} in the old")

    # Prove the endpoints that differ in structure, bottom up through their cones
    progress("simulating both netlists from the same leaf values")
    suspect_keys = [key for key, net in new_points.items()
                    if key not in old_points or new.hashes[net] != old.hashes[old_points[key]]]
    suspects = [new_points[key] for key in suspect_keys]
    matcher = Matcher(old, new, available_nets, [old_points[key] for key in suspect_keys if key in old_points],
                      suspects, arguments.proof_seconds)
    relevant = set()
    stack = list(suspects)
    while stack:
        net = stack.pop()
        if net in relevant or matcher.structural(net) is not None:
            continue
        relevant.add(net)
        driver = new.driver(net)
        if driver is None or driver[0] != "pin":
            continue
        cell = new.cell_of(driver[1])
        if cell.kind == "logic":
            stack.extend(new.pin_net[(driver[1], pin)] for pin in cell.inputs)
    progress(f"{len(suspects)} endpoints differ in structure; proving {len(relevant)} nets of their cones")
    done = 0
    for net in new.order:
        if net in relevant:
            matcher.match(net)
            done += 1
            if done % 5000 == 0:
                progress(f"  {done} nets, {len(matcher.mapped)} matched by proof")
    progress(f"{len(matcher.mapped)} new nets proved equal to old nets in {matcher.proofs} proofs")

    # Match clock gates by the function of their enable
    def same_gate(name, old_name):
        new_cell = new.cell_of(name)
        old_cell = old.cell_of(old_name)
        return all(matcher.equal(new.pin_net[(name, new_cell.roles[role])], old.pin_net[(old_name, old_cell.roles[role])])
                   for role in ("clock", "enable", "test"))

    old_gates = {name for name, (master, _) in old_netlist.instances.items() if cells[master].kind == "clock_gate"}
    new_gates = {name for name, (master, _) in new_netlist.instances.items() if cells[master].kind == "clock_gate"}
    kept_gates = [name for name in sorted(old_gates) if name not in new_gates or same_gate(name, name)]
    gate_match = {}
    added_gates = []
    for name in sorted(new_gates):
        twin = None
        if name not in old_gates:
            twin = next((old_name for old_name in kept_gates if same_gate(name, old_name)), None)
        if name in old_gates and name in kept_gates:
            gate_match[name] = name
        elif twin is not None:
            gate_match[name] = twin
        elif name in old_gates:
            gate_match[name] = name
        else:
            added_gates.append(name)
            gate_match[name] = None
        cell = new.cell_of(name)
        clock_source = trace_clock(new, new.pin_net[(name, cell.roles["clock"])])
        if clock_source is not None:
            raise EcoError(f"clock gate {name} sits under clock gate {clock_source}: nested gates are not supported")
    removed_gates = sorted(old_gates - new_gates)
    progress(f"clock gates: {len(new_gates)} new-netlist gates, {len(added_gates)} to add, "
             f"{len(removed_gates)} old gates not in the new netlist")

    def gate_under(design, instance, pin):
        gate = trace_clock(design, design.pin_net[(instance, pin)])
        if design is new and gate is not None:
            return gate_match[gate] or ("new", gate)
        return gate

    # Sort the registers
    old_registers = {name for name, (master, _) in old_netlist.instances.items() if cells[master].kind == "register"}
    new_registers = {name for name, (master, _) in new_netlist.instances.items() if cells[master].kind == "register"}
    added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    progress(f"registers: {len(new_registers)} in the new netlist, {len(added_registers)} added, "
             f"{len(removed_registers)} removed")

    # Registers that move to another clock gate
    retapped = []
    for name in sorted(new_registers & old_registers):
        cell = new.cell_of(name)
        for pin in cell.inputs:
            if pin not in cell.clocks:
                continue
            before = gate_under(old, name, pin)
            after = gate_under(new, name, pin)
            if before != after:
                retapped.append((name, pin, after))

    # Decide which endpoints changed
    changed = []
    unchanged = 0
    for number, key in enumerate(sorted(new_points, key=lambda item: (item[0], item[1], item[2] or ""))):
        if number and number % 5000 == 0:
            progress(f"  {number} endpoints compared, {len(changed)} changed so far")
        kind, instance, pin = key
        if kind == "clock":
            continue
        net = new_points[key]
        if kind == "macro_clock":
            if old_points.get(key) is None or not matcher.equal(net, old_points[key]):
                raise EcoError(f"the clock of macro {instance} changes, which this ECO does not support")
            continue
        if kind == "clock_gate_test":
            if new.hashes[net] != leaf("port", ("scan_en", None)) and (key not in old_points or
                                                                         not matcher.equal(net, old_points[key])):
                raise EcoError(f"the test enable of clock gate {instance} changes")
            continue
        point = ("port", instance) if kind == "port" else (instance, pin)
        if point in forced or (kind == "port" and ("port", instance, None) in forced):
            changed.append((key, net))
            continue
        if key in old_points and matcher.equal(net, old_points[key]):
            unchanged += 1
            continue
        if instance in added_registers or instance in added_gates:
            continue
        if kind == "clock_gate_enable" and instance not in old_gates:
            # The gate's enable already exists on the old gate that it is matched to
            continue
        changed.append((key, net))
    progress(f"{unchanged} endpoints unchanged, {len(changed)} changed; "
             f"{matcher.learned} inner nets matched on the way")
    if matcher.skipped:
        progress(f"the proof time ran out: {matcher.skipped} endpoints were not tried by diagrams and count as changed")

    # Walk each changed cone back to nets that the old netlist already has
    new_cells = {}
    cone_of = {}
    boundary = {}
    new_net_names = {}
    inverter_source = {}
    order = []

    def source_of(net):
        """The old net, constant or new net that a new-netlist net becomes."""
        value = new.hashes[net]
        if value[0] == TRUE_NODE:
            return ("const", 1 if value == TRUE else 0)
        image = matcher.image(net)
        if image is not None:
            literal = old.hashes[image[0]]
            driver = available[literal][0]
            if driver[0] == "const":
                return ("const", driver[1] ^ image[1])
            if not image[1]:
                boundary[literal] = available[literal]
                return ("old", literal)
        if net not in new_net_names:
            new_net_names[net] = None
        return ("net", net)

    def walk(start, reason):
        stack = [start]
        while stack:
            net = stack.pop()
            source = source_of(net)
            if source[0] != "net":
                continue
            image = matcher.image(net)
            if image is not None:
                # Drive the net from the old net of the opposite polarity through an inverter
                key = ("inverter", net)
                complement = old.hashes[image[0]]
                inverter_source[key] = complement
                if key not in new_cells:
                    boundary[complement] = available[complement]
                    new_cells[key] = None
                    cone_of[key] = reason
                    order.append(key)
                continue
            driver = new.driver(net)
            if driver is None:
                raise EcoError(f"new net {net_text(net)} has no driver")
            if driver[0] == "port":
                raise EcoError(f"port {net_text(driver[1])} is missing from the old netlist")
            instance = driver[1]
            cell = new.cell_of(instance)
            if cell.kind == "register":
                if instance not in added_registers:
                    raise EcoError(f"register {instance} output is missing from the old netlist")
                continue
            if cell.kind == "clock_gate":
                raise EcoError(f"the gated clock of {instance} reaches a data pin in the new netlist")
            if cell.kind == "macro":
                raise EcoError(f"macro output {instance}/{driver[2]} is missing from the old netlist")
            if instance in new_cells:
                continue
            new_cells[instance] = cell
            cone_of[instance] = reason
            order.append(instance)
            for pin in cell.inputs:
                stack.append(new.pin_net[(instance, pin)])

    def reason_of(kind, instance, pin):
        if kind == "port":
            return f"port {instance}"
        if kind == "register":
            return f"register {instance}"
        if kind == "clock_gate_enable":
            return f"clock gate {instance}"
        return f"macro pin {instance}/{pin}"

    endpoint_list = []
    for (kind, instance, pin), net in changed:
        reason = reason_of(kind, instance, pin)
        walk(net, reason)
        endpoint_list.append((kind, instance, pin, net))

    register_list = []
    for name in added_registers:
        cell = new.cell_of(name)
        data = {}
        for pin in cell.inputs:
            if pin in cell.clocks:
                continue
            net = new.pin_net.get((name, pin))
            if net is None:
                raise EcoError(f"new register {name} leaves {pin} open")
            walk(net, f"register {name}")
            data[pin] = net
        outputs = {pin: new.pin_net[(name, pin)] for pin in cell.outputs if (name, pin) in new.pin_net}
        for net in outputs.values():
            new_net_names.setdefault(net, None)
        clocks = [pin for pin in cell.inputs if pin in cell.clocks]
        if len(clocks) != 1:
            raise EcoError(f"new register {name} has {len(clocks)} clock pins")
        register_list.append((name, cell, data, outputs, gate_under(new, name, clocks[0])))

    gate_list = []
    for name in added_gates:
        cell = new.cell_of(name)
        enable = new.pin_net[(name, cell.roles["enable"])]
        test = new.pin_net[(name, cell.roles["test"])]
        if new.hashes[test] != leaf("port", ("scan_en", None)):
            raise EcoError(f"new clock gate {name} has its test enable on another net than scan_en")
        walk(enable, f"clock gate {name}")
        output = new.pin_net[(name, cell.roles["out"])]
        new_net_names.setdefault(output, None)
        gate_list.append((name, cell, enable, output))
    progress(f"{len(new_cells)} gates to add, {len(boundary)} old nets reused at the cone boundary")

    # Name the new nets and gates for the database
    taken = set()

    def unique(name):
        candidate = name
        number = 1
        while candidate in taken:
            number += 1
            candidate = f"{name}_{number}"
        taken.add(candidate)
        return candidate

    net_ids = {}
    for net in sorted(new_net_names, key=net_text):
        net_ids[net] = unique(arguments.prefix + "net_" + sanitize(net_text(net)))
    old_ids = {}
    for value in sorted(boundary, key=lambda item: describe(boundary[item][0])):
        first = boundary[value][0]
        old_ids[value] = f"port:{net_text(first[1])}" if first[0] == "port" else f"{first[1]}/{first[2]}"

    def reference(net):
        source = source_of(net)
        if source[0] == "const":
            return ["const", source[1]]
        if source[0] == "old":
            return ["old", old_ids[source[1]]]
        return ["net", net_ids[source[1]]]

    # Write the patch
    patch = {}
    patch["old_netlist"] = arguments.old
    patch["new_netlist"] = arguments.new
    ties = {}
    for name, (master, _) in old_netlist.instances.items():
        cell = cells[master]
        if cell.kind == "logic" and not cell.inputs and len(cell.outputs) == 1:
            ties.setdefault(1 if cell.tables[cell.outputs[0]] else 0, master)
    for value in (0, 1):
        if value not in ties:
            ties[value] = {0: "TIELOx1_ASAP7_75t_R", 1: "TIEHIx1_ASAP7_75t_R"}[value]
    patch["tie_masters"] = {0: ties[0], 1: ties[1]}
    tie_pins = {}
    for value, default in ((0, "L"), (1, "H")):
        outputs = cells[ties[value]].outputs if ties[value] in cells else []
        tie_pins[value] = outputs[0] if outputs else default
    patch["tie_pins"] = tie_pins

    old_records = {}
    for value, drivers in boundary.items():
        record = []
        for driver in drivers:
            if driver[0] == "port":
                record.append(["port", net_text(driver[1])])
            else:
                cell = old.cell_of(driver[1])
                record.append([cell.kind, driver[1], driver[2], cell.key])
        old_records[old_ids[value]] = record
    patch["old_nets"] = old_records
    patch["new_nets"] = {net_ids[net]: net_text(net) for net in net_ids}

    inverter_master = "INVx1_ASAP7_75t_R"
    if inverter_master not in cells:
        raise EcoError(f"no library holds {inverter_master}")
    classify(cells[inverter_master], types)
    inverter = cells[inverter_master]
    cell_records = []
    for instance in order:
        if isinstance(instance, tuple):
            net = instance[1]
            complement = inverter_source[instance]
            cell_records.append({"name": f"inverter of {net_text(net)}",
                                 "db_name": unique(arguments.prefix + "inverter_" + sanitize(net_text(net))),
                                 "master": inverter_master, "reason": cone_of[instance],
                                 "pins": {inverter.inputs[0]: ["old", old_ids[complement]],
                                          inverter.outputs[0]: ["net", net_ids[net]]}})
            continue
        cell = new_cells[instance]
        pins = {}
        for pin in cell.inputs:
            pins[pin] = reference(new.pin_net[(instance, pin)])
        for pin in cell.outputs:
            net = new.pin_net.get((instance, pin))
            if net is None or net not in net_ids or ("inverter", net) in new_cells:
                continue
            pins[pin] = ["net", net_ids[net]]
        cell_records.append({"name": instance, "db_name": unique(arguments.prefix + sanitize(instance)),
                             "master": new_netlist.instances[instance][0], "reason": cone_of[instance],
                             "pins": pins})
    patch["cells"] = cell_records

    registers = []
    for name, cell, data, outputs, gate in register_list:
        if gate is None:
            clock = ["ungated"]
        elif isinstance(gate, tuple):
            clock = ["new_gate", gate[1]]
        else:
            clock = ["gate", gate]
        registers.append({"name": name, "master": new_netlist.instances[name][0],
                          "pins": {**{pin: reference(net) for pin, net in data.items()},
                                   **{pin: ["net", net_ids[net]] for pin, net in outputs.items()}},
                          "clock": clock})
    patch["registers"] = registers

    gates = []
    for name, cell, enable, output in gate_list:
        gates.append({"name": name, "master": new_netlist.instances[name][0],
                      "enable_pin": cell.roles["enable"], "test_pin": cell.roles["test"],
                      "clock_pin": cell.roles["clock"], "out_pin": cell.roles["out"],
                      "enable": reference(enable), "output": net_ids[output]})
    patch["clock_gates"] = gates

    endpoint_records = []
    for kind, instance, pin, net in endpoint_list:
        record = {"kind": kind, "reason": reason_of(kind, instance, pin), "source": reference(net)}
        if kind == "port":
            record["port"] = instance
        else:
            record["instance"] = instance
            record["pin"] = pin
        endpoint_records.append(record)
    patch["endpoints"] = endpoint_records

    patch["retaps"] = [{"instance": name, "pin": pin,
                        "clock": ["ungated"] if gate is None else
                        (["new_gate", gate[1]] if isinstance(gate, tuple) else ["gate", gate])}
                       for name, pin, gate in retapped]
    patch["removed_registers"] = removed_registers
    patch["removed_clock_gates"] = removed_gates
    counts = {"endpoints": len(new_points), "unchanged_endpoints": unchanged, "changed_endpoints": len(changed),
              "new_cells": len(cell_records), "new_registers": len(registers),
              "removed_registers": len(removed_registers), "new_clock_gates": len(gates),
              "retapped_registers": len(retapped), "reused_nets": len(old_records), "new_nets": len(net_ids)}
    patch["counts"] = counts

    lines = ["# functional ECO patch, generated by scripts/eco_cones.py",
             f"# old {arguments.old}", f"# new {arguments.new}"]
    for key, value in patch.items():
        if isinstance(value, list) and value and isinstance(value[0], dict):
            lines.append(f"{key} {{")
            for item in value:
                lines.append("  " + tcl(item))
            lines.append("}")
        elif isinstance(value, dict) and key in ("old_nets", "new_nets"):
            lines.append(f"{key} {{")
            for item, record in value.items():
                lines.append(f"  {tcl(item)} {tcl(record)}")
            lines.append("}")
        else:
            lines.append(f"{key} {tcl(value)}")
    with open(arguments.patch, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    progress(f"wrote {arguments.patch}")

    # Write the summary
    text = ["Functional ECO patch summary (generated by scripts/eco_cones.py)", "",
            f"old netlist  {arguments.old}", f"new netlist  {arguments.new}", ""]
    for key, value in counts.items():
        text.append(f"{key.replace('_', ' '):<22} {value:>8}")
    text.append("")
    text.append("changed endpoints:")
    for kind, instance, pin, net in endpoint_list:
        text.append(f"  {kind:<18} {instance}{'/' + pin if pin else ''}")
    text.append("added registers (clock):")
    for record in registers:
        text.append(f"  {record['name']}  under {' '.join(record['clock'])}")
    text.append("added clock gates:")
    for record in gates:
        text.append(f"  {record['name']} ({record['master']})")
    text.append("removed registers:")
    text.extend(f"  {name}" for name in removed_registers)
    text.append("registers moved to another clock gate:")
    text.extend(f"  {name} to {gate}" for name, pin, gate in retapped)
    text.append("cells added by master:")
    by_master = defaultdict(int)
    for record in cell_records:
        by_master[record["master"]] += 1
    text.extend(f"  {master:<28} {count:>5}" for master, count in sorted(by_master.items()))
    text.append("reused boundary nets (old driver):")
    text.extend(f"  {name}" for name in sorted(old_records))
    with open(arguments.summary, "w") as channel:
        channel.write("\n".join(text) + "\n")
    progress(f"wrote {arguments.summary}")
    for key, value in counts.items():
        print(f"  {key:<22} {value:>8}")


if __name__ == "__main__":
    main()
