#!/usr/bin/env python3
"""Netlist changes of a functional ECO, from the top's synthesized netlists before and after it"""

import argparse
import itertools
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CONST0 = "1'b0"
CONST1 = "1'b1"


class EcoError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1]
    return text.replace("\\\n", " ").strip()


def read_liberty_groups(path):
    text = Path(path).read_text()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise EcoError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ";"
        if following == ":":
            end = position + 2
            value = []
            while end < count and tokens[end] not in (";", "}"):
                if value and end + 1 < count and tokens[end + 1] in (":", "("):
                    break
                value.append(tokens[end])
                end += 1
            stack[-1].attributes[token] = unquote(" ".join(value))
            position = end
            continue
        if following == "(":
            end = position + 2
            depth = 1
            raw = []
            while end < count:
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                raw.append(tokens[end])
                end += 1
            if end >= count:
                raise EcoError(f"{path}: unbalanced '(' after {token}")
            args = [unquote(item) for item in "".join(raw).split(",")] if raw else []
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(token, ",".join(args))
                position = end
            continue
        raise EcoError(f"{path}: cannot parse Liberty near '{token} {following}'")
    if len(stack) != 1:
        raise EcoError(f"{path}: unbalanced '{{'")
    return root


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'&*|+^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot parse the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def starts_primary(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("&", "*") or starts_primary(peek()):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced parentheses in '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise EcoError(f"cannot parse the function '{text}'")
        return ("var", token)

    node = parse_or()
    if peek() is not None:
        raise EcoError(f"trailing text in the function '{text}'")
    return node


def function_variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_variables(child, found)
    return found


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_patterns(count):
    rows = 1 << count
    mask = (1 << rows) - 1
    patterns = []
    for variable in range(count):
        value = 0
        for row in range(rows):
            if row >> variable & 1:
                value |= 1 << row
        patterns.append(value)
    return patterns, mask


# Cell masters

class Master:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.inputs = []
        self.data_pins = set()
        self.clock_pins = set()
        self.symmetries = {}
        self.area = 0.0
        self.family_name = name
        self.next_state = None
        self.controls = ()

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_buffer(self):
        return self.kind == "comb" and len(self.inputs) == 1 and len(self.functions) == 1 and \
            next(iter(self.functions.values())) == ("var", self.inputs[0])


def bus_range(group, types):
    bus_type = group.attributes.get("bus_type")
    if bus_type not in types:
        raise EcoError(f"bus {group.args} has no known bus_type")
    first, last, downto = types[bus_type]
    return (first, last) if downto else (last, first)


def read_liberty(path, masters):
    root = read_liberty_groups(path)
    for library in root.find("library"):
        types = {}
        for bus_type in library.find("type"):
            attributes = bus_type.attributes
            first = int(attributes.get("bit_from", "0"))
            last = int(attributes.get("bit_to", "0"))
            downto = attributes.get("downto", "false").lower() == "true"
            types[bus_type.args[0]] = (first, last, downto)
        for cell in library.find("cell"):
            add_liberty_cell(cell, types, masters, path)


def add_liberty_cell(cell, types, masters, path):
    name = cell.args[0]
    master = Master(name, "comb")
    master.area = float(cell.attributes.get("area", "0") or 0)
    pin_groups = []
    for pin in cell.find("pin"):
        pin_groups.append((pin, pin.args))
    for bus in cell.find("bus"):
        msb, lsb = bus_range(bus, types)
        base = bus.args[0]
        master.buses[base] = (msb, lsb)
        direction = bus.attributes.get("direction")
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            master.pins[f"{base}[{index}]"] = direction
    for pin, names in pin_groups:
        direction = pin.attributes.get("direction")
        for pin_name in names:
            if direction in ("input", "output", "inout"):
                if re.match(r".*\[\d+:\d+\]$", pin_name):
                    continue
                master.pins[pin_name] = direction
            if direction == "output" and "function" in pin.attributes:
                master.functions[pin_name] = parse_function(pin.attributes["function"])
            if pin.attributes.get("clock", "false").lower() == "true" or \
                    pin.attributes.get("clock_gate_clock_pin", "false").lower() == "true":
                master.clock_pins.add(pin_name)
            if pin.attributes.get("clock_gate_enable_pin", "false").lower() == "true" or \
                    pin.attributes.get("clock_gate_test_pin", "false").lower() == "true":
                master.data_pins.add(pin_name)
    master.inputs = sorted(pin for pin, direction in master.pins.items() if direction == "input")
    outputs = master.outputs()

    three_state = any("three_state" in pin.attributes for pin, _ in pin_groups)
    flops = cell.find("ff") + cell.find("ff_bank")
    latches = cell.find("latch") + cell.find("latch_bank")
    if three_state:
        master.kind = "three_state"
    elif "clock_gating_integrated_cell" in cell.attributes:
        master.kind = "gate"
    elif flops:
        master.kind = "ff"
        if len(flops) == 1 and "next_state" in flops[0].attributes:
            master.next_state = parse_function(flops[0].attributes["next_state"])
            master.controls = tuple(parse_function(flops[0].attributes[attribute])
                                    if attribute in flops[0].attributes else None
                                    for attribute in ("clear", "preset", "clear_preset_var1", "clear_preset_var2"))
        for flop in flops:
            for attribute in ("next_state", "clear", "preset"):
                if attribute in flop.attributes:
                    master.data_pins |= function_variables(parse_function(flop.attributes[attribute]))
            if "clocked_on" in flop.attributes:
                master.clock_pins |= function_variables(parse_function(flop.attributes["clocked_on"]))
    elif latches:
        master.kind = "latch"
    elif cell.find("statetable"):
        master.kind = "state"
    elif not outputs:
        master.kind = "physical"
    elif all(pin in master.functions for pin in outputs):
        state_names = set()
        for function in master.functions.values():
            state_names |= function_variables(function)
        if not state_names <= set(master.inputs):
            raise EcoError(f"{path}: cell {name} has a function of unknown pins")
        master.kind = "tie" if not master.inputs and all(
            function[0] == "const" for function in master.functions.values()) else "comb"
    else:
        master.kind = "macro"
    if master.kind == "comb":
        master.symmetries = {pin: symmetries(master.inputs, master.functions[pin]) for pin in outputs}
    masters[name] = master


def symmetries(inputs, function):
    if len(inputs) > 6:
        return [tuple(range(len(inputs)))]
    patterns, mask = truth_patterns(len(inputs))
    reference = evaluate(function, dict(zip(inputs, patterns)), mask)
    found = []
    for order in itertools.permutations(range(len(inputs))):
        values = {inputs[index]: patterns[order[index]] for index in range(len(inputs))}
        if evaluate(function, values, mask) == reference:
            found.append(order)
    return found


def read_lef_macro(path, name, masters):
    master = Master(name, "macro")
    inside = False
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == name
        elif inside and words[0] == "PIN":
            pin = words[1]
        elif inside and pin and words[0] == "DIRECTION":
            master.pins[pin] = words[1].lower()
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == name:
            break
    if not master.pins:
        raise EcoError(f"{path}: no pins of macro {name}")
    indices = defaultdict(list)
    for pin in master.pins:
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match:
            indices[match.group(1)].append(int(match.group(2)))
    for base, values in indices.items():
        if sorted(values) != list(range(min(values), max(values) + 1)):
            raise EcoError(f"{path}: bus {base} of {name} has gaps")
        master.buses[base] = (max(values), min(values))
    master.inputs = sorted(pin for pin, direction in master.pins.items() if direction == "input")
    masters[name] = master


# Structural Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=\#])
""", re.S | re.X)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = []
        self.port_bits = {}
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self.loads = defaultdict(list)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise EcoError(f"{path}:{line}: cannot parse '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            tokens.append(("name", value[1:]))
        else:
            tokens.append((kind, value))
    return tokens


def constant_bits(text, path):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)$", text)
    if not match:
        if text.isdigit():
            return [CONST1 if int(text) >> bit & 1 else CONST0 for bit in range(31, -1, -1)]
        raise EcoError(f"{path}: cannot read the constant {text}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[match.group(2).lower()]
    digits = match.group(3).replace("_", "").lower()
    if re.search(r"[xz?]", digits):
        raise EcoError(f"{path}: constant {text} holds x or z")
    value = int(digits, 10) if base == 0 else int(digits, 1 << base)
    return [CONST1 if value >> bit & 1 else CONST0 for bit in range(width - 1, -1, -1)]


def read_netlist(path, masters, top):
    netlist = Netlist(path)
    tokens = verilog_tokens(Path(path).read_text(), path)
    position = 0

    def peek(offset=0):
        index = position + offset
        return tokens[index] if index < len(tokens) else ("end", None)

    def take(expected=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            raise EcoError(f"{path}: expected '{expected}' but found '{token[1]}'")
        position += 1
        return token

    def declared_bits(name):
        if name in netlist.vectors:
            msb, lsb = netlist.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        netlist.scalars.add(name)
        return [name]

    def expression():
        token = take()
        if token[1] == "{":
            if peek()[0] == "number" and peek(1)[1] == "{":
                count = int(take()[1])
                take("{")
                inner = expression_list("}")
                take("}")
                take("}")
                return inner * count
            bits = expression_list("}")
            take("}")
            return bits
        if token[0] == "number":
            return constant_bits(token[1], path)
        if token[0] != "name":
            raise EcoError(f"{path}: unexpected '{token[1]}' in an expression")
        name = token[1]
        if peek()[1] == "[":
            take("[")
            first = int(take()[1])
            if peek()[1] == ":":
                take(":")
                last = int(take()[1])
                take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            if name not in netlist.vectors:
                raise EcoError(f"{path}: bit select of the undeclared vector {name}")
            return [f"{name}[{first}]"]
        return declared_bits(name)

    def expression_list(closing):
        bits = expression()
        while peek()[1] == ",":
            take(",")
            bits += expression()
        return bits

    def declaration(kind):
        msb = lsb = None
        if peek()[1] == "wire":
            take()
        if peek()[1] == "[":
            take("[")
            msb = int(take()[1])
            take(":")
            lsb = int(take()[1])
            take("]")
        while True:
            name = take()[1]
            if msb is not None:
                netlist.vectors[name] = (msb, lsb)
            else:
                netlist.scalars.add(name)
            if kind in ("input", "output", "inout"):
                netlist.ports.append((name, kind, msb, lsb))
                for bit in declared_bits(name):
                    netlist.port_bits[bit] = kind
            if peek()[1] == ",":
                take(",")
                continue
            take(";")
            break

    def instance(master_name):
        if master_name not in masters:
            raise EcoError(f"{path}: unknown cell type {master_name}")
        master = masters[master_name]
        if peek()[1] == "#":
            raise EcoError(f"{path}: parameters on instance of {master_name}")
        name = take()[1]
        if name in netlist.instances:
            raise EcoError(f"{path}: instance {name} twice")
        take("(")
        connections = {}
        while peek()[1] != ")":
            if peek()[1] != ".":
                raise EcoError(f"{path}: instance {name} connects by position")
            take(".")
            pin = take()[1]
            take("(")
            bits = expression_list(")") if peek()[1] != ")" else []
            take(")")
            if pin in master.buses:
                msb, lsb = master.buses[pin]
                step = -1 if msb >= lsb else 1
                pin_bits = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
            elif pin in master.pins:
                pin_bits = [pin]
            else:
                raise EcoError(f"{path}: {master_name} has no pin {pin} (instance {name})")
            if bits and len(bits) != len(pin_bits):
                raise EcoError(f"{path}: pin {pin} of {name} takes {len(pin_bits)} bits, given {len(bits)}")
            for pin_bit, net in zip(pin_bits, bits):
                connections[pin_bit] = net
            if peek()[1] == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances[name] = (master_name, connections)

    modules = 0
    while peek()[0] != "end":
        word = take()[1]
        if word != "module":
            raise EcoError(f"{path}: expected a module, found '{word}'")
        modules += 1
        netlist.top = take()[1]
        if netlist.top != top:
            raise EcoError(f"{path}: module {netlist.top} beside the top {top}; the netlist must be flat")
        if peek()[1] == "(":
            take("(")
            while peek()[1] != ")":
                take()
            take(")")
        take(";")
        while True:
            word = take()[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                declaration(word)
            elif word == "assign":
                while True:
                    left = expression()
                    take("=")
                    right = expression()
                    if len(left) != len(right):
                        raise EcoError(f"{path}: assign of {len(right)} bits to {len(left)}")
                    netlist.assigns += list(zip(left, right))
                    if peek()[1] == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif word in masters:
                instance(word)
            else:
                raise EcoError(f"{path}: unknown cell type or statement '{word}'")
    if modules != 1:
        raise EcoError(f"{path}: no module {top}")
    connect(netlist, masters)
    return netlist


def connect(netlist, masters):
    netlist.driver = {}
    netlist.loads = defaultdict(list)

    def drive(net, source):
        if net in (CONST0, CONST1):
            raise EcoError(f"{netlist.path}: a constant is driven by {source}")
        if net in netlist.driver:
            raise EcoError(f"{netlist.path}: net {net} has two drivers, {netlist.driver[net]} and {source}")
        netlist.driver[net] = source

    for bit, direction in netlist.port_bits.items():
        if direction == "input":
            drive(bit, ("port", bit))
        elif direction == "output":
            netlist.loads[bit].append(("port", bit))
        else:
            raise EcoError(f"{netlist.path}: inout port {bit}")
    for left, right in netlist.assigns:
        drive(left, ("assign", right))
        netlist.loads[right].append(("assign", left))
    for name, (master_name, connections) in netlist.instances.items():
        master = masters[master_name]
        for pin, net in connections.items():
            direction = master.pins[pin]
            if direction == "output":
                drive(net, ("inst", name, pin))
            elif direction == "input":
                netlist.loads[net].append(("inst", name, pin))
            else:
                raise EcoError(f"{netlist.path}: inout pin {pin} of {name}")


# Structural hash of fan-in cones

STATE_KINDS = ("ff", "gate", "macro")
BASE_BITS = 2048
MUX = parse_function("(A0&!S)|(A1&S)")
XOR = parse_function("A^B")
NOT = parse_function("!A")


class Hasher:
    """Hash-consed cone nodes shared by all netlists, with their simulation signatures"""

    def __init__(self, masters, families):
        self.masters = masters
        self.table = {}
        self.keys = []
        self.support_memo = {}
        self.signatures = []
        self.models = []
        self.mask = (1 << BASE_BITS) - 1
        self.family_master = {}
        self.library = {}
        for master in masters.values():
            if master.kind != "comb" or master.is_buffer():
                continue
            current = self.family_master.get(master.family_name)
            if current is None or (master.area, master.name) < (current.area, current.name):
                self.family_master[master.family_name] = master
        for family, master in sorted(self.family_master.items()):
            if len(master.inputs) > 5 or family not in families:
                continue
            patterns, mask = truth_patterns(len(master.inputs))
            for pin, function in sorted(master.functions.items()):
                for order in itertools.permutations(range(len(master.inputs))):
                    values = {master.inputs[index]: patterns[order[index]] for index in range(len(master.inputs))}
                    truth = evaluate(function, values, mask)
                    entry = (master.area, family, pin, order)
                    current = self.library.get((len(master.inputs), truth))
                    if current is None or entry < current:
                        self.library[(len(master.inputs), truth)] = entry
        self.zero = self.intern(("const", 0))
        self.one = self.intern(("const", 1))

    def intern(self, key):
        found = self.table.get(key)
        if found is None:
            found = len(self.keys)
            self.table[key] = found
            self.keys.append(key)
        return found

    def hashes(self, netlist, rename=None, constants=None, fold=False):
        return ConeHashes(self, netlist, rename or {}, constants or {}, fold)

    def make_cell(self, family, pin, children):
        master = self.family_master[family]
        order = min(tuple(children[index] for index in permutation) for permutation in master.symmetries[pin])
        return self.intern(("cell", family, pin, order))

    def simplify(self, function, mapping):
        """Node of a function of nodes, folded over constants and repeated inputs and mapped to a library cell"""
        constants = {self.zero: 0, self.one: 1}
        variables = sorted({node for node in mapping.values() if node not in constants})
        patterns, mask = truth_patterns(len(variables))
        position = {node: index for index, node in enumerate(variables)}
        values = {}
        for name, node in mapping.items():
            if node in constants:
                values[name] = mask if constants[node] else 0
            else:
                values[name] = patterns[position[node]]
        truth = evaluate(function, values, mask)
        return self.realize(variables, truth)

    def realize(self, variables, truth):
        """Node of a truth table over nodes (variable i is bit i of the row), or None"""
        mask = (1 << (1 << len(variables))) - 1
        if truth == 0:
            return self.zero
        if truth == mask:
            return self.one

        # Inputs that the function does not depend on
        used = []
        for index in range(len(variables)):
            low = high = 0
            for row in range(1 << len(variables)):
                if not row >> index & 1:
                    low |= (truth >> row & 1) << row
                    high |= (truth >> (row | 1 << index) & 1) << row
            if low != high:
                used.append(index)
        if len(used) < len(variables):
            reduced = 0
            for row in range(1 << len(used)):
                original = sum(1 << used[position] for position in range(len(used)) if row >> position & 1)
                reduced |= (truth >> original & 1) << row
            return self.realize([variables[index] for index in used], reduced)

        patterns, _ = truth_patterns(len(variables))
        for index, pattern in enumerate(patterns):
            if truth == pattern:
                return variables[index]
            if truth == mask & ~pattern:
                key = self.keys[variables[index]]
                if key[0] == "cell":
                    master = self.family_master[key[1]]
                    if master.functions[key[2]] == ("not", ("var", master.inputs[0])):
                        return key[3][0]
        entry = self.library.get((len(variables), truth))
        if entry is None:
            return None
        _, family, pin, order = entry
        return self.make_cell(family, pin, [variables[index] for index in order])

    def substitute(self, root, constants):
        memo = {}
        for node in self.cone([root]):
            if node in constants:
                memo[node] = self.one if constants[node] else self.zero
                continue
            key = self.keys[node]
            if key[0] != "cell":
                memo[node] = node
                continue
            children = [memo[child] for child in key[3]]
            if children == list(key[3]):
                memo[node] = node
                continue
            master = self.family_master[key[1]]
            found = self.simplify(master.functions[key[2]], dict(zip(master.inputs, children)))
            memo[node] = found if found is not None else self.make_cell(key[1], key[2], children)
        return memo[root]

    def support(self, node):
        stack = [node]
        while stack:
            current = stack[-1]
            if current in self.support_memo:
                stack.pop()
                continue
            key = self.keys[current]
            if key[0] != "cell":
                self.support_memo[current] = frozenset() if key[0] == "const" else frozenset([current])
                stack.pop()
                continue
            waiting = [child for child in key[3] if child not in self.support_memo]
            if waiting:
                stack.extend(waiting)
                continue
            merged = set()
            for child in key[3]:
                merged |= self.support_memo[child]
            self.support_memo[current] = frozenset(merged)
            stack.pop()
        return self.support_memo[node]

    def describe(self, node):
        key = self.keys[node]
        if key[0] == "reg":
            return f"{key[1]}/{key[2]}"
        if key[0] == "port":
            return key[1]
        if key[0] == "const":
            return f"constant {key[1]}"
        return f"{key[1]}/{key[2]} node {node}"

    def add_models(self, models):
        """Leaf values, found by the SAT solver, appended to the random ones"""
        self.models += models
        self.mask = (1 << (BASE_BITS + len(self.models))) - 1
        self.signatures = []

    def signature(self, node):
        while len(self.signatures) <= node:
            index = len(self.signatures)
            key = self.keys[index]
            if key[0] == "const":
                value = self.mask if key[1] else 0
            elif key[0] == "cell":
                master = self.family_master[key[1]]
                inputs = dict(zip(master.inputs, (self.signatures[child] for child in key[3])))
                value = evaluate(master.functions[key[2]], inputs, self.mask)
            else:
                value = random.Random(repr(key)).getrandbits(BASE_BITS)
                if self.models:
                    fill = random.Random(repr(key) + "/models").getrandbits(len(self.models))
                    for position, model in enumerate(self.models):
                        bit = model.get(index, fill >> position & 1)
                        value |= bit << (BASE_BITS + position)
            self.signatures.append(value)
        return self.signatures[node]

    def cone(self, roots):
        found = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in found:
                continue
            found.add(node)
            key = self.keys[node]
            if key[0] == "cell":
                stack.extend(key[3])
        return sorted(found)


class Prover:
    """Claims on cone nodes, settled by the SAT solver z3 in one running session"""

    def __init__(self, hasher, timeout):
        self.hasher = hasher
        self.results = {}
        self.queries = 0
        self.seconds = 0.0
        self.defined = set()
        solver = shutil.which("z3")
        if solver is None:
            raise EcoError("the SAT solver z3 is not on PATH")
        self.process = subprocess.Popen([solver, "-in", "-smt2"], stdin=subprocess.PIPE,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        self.send(f"(set-option :timeout {int(timeout * 1000)})")
        self.send("(set-option :smt.phase_selection 5)")

    def close(self):
        if self.process.poll() is None:
            self.process.stdin.close()
            self.process.wait()

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def answer(self):
        self.process.stdin.flush()
        line = self.process.stdout.readline()
        if not line:
            raise EcoError("the SAT solver stopped")
        text = line.strip()
        depth = text.count("(") - text.count(")")
        while depth > 0:
            line = self.process.stdout.readline()
            if not line:
                raise EcoError("the SAT solver stopped in an answer")
            text += " " + line.strip()
            depth += line.count("(") - line.count(")")
        if text.startswith("(error"):
            raise EcoError(f"the SAT solver refused a query: {text}")
        return text

    def expression(self, function, children):
        kind = function[0]
        if kind == "var":
            return f"n{children[function[1]]}"
        if kind == "const":
            return "true" if function[1] else "false"
        if kind == "not":
            return f"(not {self.expression(function[1], children)})"
        return f"({kind} {self.expression(function[1], children)} {self.expression(function[2], children)})"

    def define(self, roots):
        hasher = self.hasher
        for node in hasher.cone(roots):
            if node in self.defined:
                continue
            self.defined.add(node)
            key = hasher.keys[node]
            if key[0] == "const":
                self.send(f"(define-fun n{node} () Bool {'true' if key[1] else 'false'})")
            elif key[0] == "cell":
                master = hasher.family_master[key[1]]
                children = dict(zip(master.inputs, key[3]))
                self.send(f"(define-fun n{node} () Bool {self.expression(master.functions[key[2]], children)})")
            else:
                self.send(f"(declare-const n{node} Bool)")

    @staticmethod
    def negation(claim):
        kind, first, second = claim[:3]
        if kind == "eq":
            return f"(not (= n{first} n{second}))"
        if kind == "inv":
            return f"(= n{first} n{second})"
        if kind == "imp":
            return f"(and n{first} (not n{second}))"
        if kind == "impn":
            return f"(and n{first} n{second})"
        if kind == "eqon":
            return f"(and n{first} (not (= n{second} n{claim[3]})))"
        raise EcoError(f"unknown claim {kind}")

    def prove(self, claims):
        """True where a claim holds: eq a == b, inv a == !b, imp a -> b, impn a -> !b, eqon a -> b == c"""
        waiting = [claim for claim in dict.fromkeys(claims) if claim not in self.results]
        if waiting:
            self.define([node for claim in waiting for node in claim[1:]])
            started = time.time()
            for claim in waiting:
                self.send("(push)")
                self.send(f"(assert {self.negation(claim)})")
                self.send("(check-sat)")
                answer = self.answer()
                self.send("(pop)")
                if answer not in ("sat", "unsat", "unknown"):
                    raise EcoError(f"the SAT solver answered '{answer}'")
                self.results[claim] = {"unsat": True, "sat": False, "unknown": None}[answer]
            self.queries += len(waiting)
            self.seconds += time.time() - started
        return [self.results[claim] for claim in claims]

    def examples(self, claim, count):
        """Leaf values under which a claim fails, at most count of them"""
        leaves = sorted(self.hasher.support(claim[1]) | self.hasher.support(claim[2]))
        if not leaves:
            return []
        self.define(list(claim[1:]))
        started = time.time()
        found = []
        self.send("(push)")
        self.send(f"(assert {self.negation(claim)})")
        for _ in range(count):
            self.send("(check-sat)")
            if self.answer() != "sat":
                break
            self.send("(get-value (" + " ".join(f"n{node}" for node in leaves) + "))")
            values = {int(node): value == "true" for node, value in re.findall(r"\(n(\d+) (true|false)\)", self.answer())}
            if set(values) != set(leaves):
                raise EcoError("the SAT solver gave an incomplete model")
            found.append({node: int(value) for node, value in values.items()})
            literals = " ".join(f"n{node}" if value else f"(not n{node})" for node, value in sorted(values.items()))
            self.send(f"(assert (not (and {literals})))")
        self.send("(pop)")
        self.seconds += time.time() - started
        return found


class ConeHashes:
    def __init__(self, hasher, netlist, rename, constants, fold):
        self.hasher = hasher
        self.netlist = netlist
        self.rename = rename
        self.constants = constants
        self.fold = fold
        self.memo = {}

    def leaf_key(self, net):
        if net == CONST0:
            return ("const", 0)
        if net == CONST1:
            return ("const", 1)
        source = self.netlist.driver.get(net)
        if source is None:
            raise EcoError(f"{self.netlist.path}: net {net} has no driver")
        if source[0] == "port":
            if source[1] in self.constants:
                return ("const", self.constants[source[1]])
            return ("port", source[1])
        if source[0] == "assign":
            return None
        master = self.hasher.masters[self.netlist.instances[source[1]][0]]
        if master.kind in STATE_KINDS:
            return ("reg", self.rename.get(source[1], source[1]), source[2])
        if master.kind == "tie":
            return ("const", 1 if master.functions[source[2]][1] else 0)
        if master.kind == "latch":
            raise EcoError(f"{self.netlist.path}: a cone runs through the latch {source[1]}")
        if master.kind != "comb":
            raise EcoError(f"{self.netlist.path}: a cone runs through {source[1]} ({master.name}, {master.kind})")
        return None

    def inputs_of(self, net):
        source = self.netlist.driver[net]
        if source[0] == "assign":
            return [source[1]]
        master_name, connections = self.netlist.instances[source[1]]
        master = self.hasher.masters[master_name]
        missing = [pin for pin in master.inputs if pin not in connections]
        if missing:
            raise EcoError(f"{self.netlist.path}: {source[1]} leaves {', '.join(missing)} open")
        return [connections[pin] for pin in master.inputs]

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        visiting = set()
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                self.memo[current] = self.hasher.intern(leaf)
                stack.pop()
                continue
            children = self.inputs_of(current)
            waiting = [child for child in children if child not in self.memo]
            if waiting:
                if current in visiting:
                    raise EcoError(f"{self.netlist.path}: combinational loop through {current}")
                visiting.add(current)
                stack.extend(waiting)
                continue
            self.memo[current] = self.node(current, [self.memo[child] for child in children])
            stack.pop()
        return self.memo[net]

    def node(self, net, children):
        # Buffers pass their input, and every drive strength of a cell hashes alike, so fanout
        # buffering and sizing never count as a change of function
        source = self.netlist.driver[net]
        if source[0] == "assign":
            return children[0]
        master = self.hasher.masters[self.netlist.instances[source[1]][0]]
        if master.is_buffer():
            return children[0]

        # Folding over inverter pairs and held constants lets a routed cone, with repair's
        # inverters and the scan enable held at 0, hash as synthesis built it
        if self.fold and (len(master.inputs) == 1 or any(child in (self.hasher.zero, self.hasher.one)
                                                         for child in children)):
            found = self.hasher.simplify(master.functions[source[2]], dict(zip(master.inputs, children)))
            if found is not None:
                return found
        return self.hasher.make_cell(master.family_name, source[2], children)


def endpoints(netlist, masters):
    found = {}
    for name, (master_name, connections) in netlist.instances.items():
        master = masters[master_name]
        if master.kind in ("ff", "gate"):
            pins = master.data_pins
        elif master.kind == "macro":
            pins = master.inputs
        elif master.kind in ("comb", "tie"):
            continue
        else:
            raise EcoError(f"{netlist.path}: {name} is a {master.kind} cell ({master_name}), which is not supported")
        for pin in sorted(pins):
            if pin not in connections:
                raise EcoError(f"{netlist.path}: {name} leaves its input {pin} open")
            found[("pin", name, pin)] = connections[pin]
    for bit, direction in netlist.port_bits.items():
        if direction == "output":
            found[("port", bit)] = bit
    return found


def registers(netlist, masters):
    return {name for name, (master_name, _) in netlist.instances.items()
            if masters[master_name].kind in ("ff", "gate")}


def clock_source(netlist, masters, net):
    seen = set()
    while True:
        if net in seen:
            raise EcoError(f"{netlist.path}: clock loop at {net}")
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            raise EcoError(f"{netlist.path}: clock net {net} has no driver")
        if source[0] == "port":
            return ("clock", source[1])
        if source[0] == "assign":
            net = source[1]
            continue
        master = masters[netlist.instances[source[1]][0]]
        if master.is_buffer():
            net = netlist.instances[source[1]][1][master.inputs[0]]
            continue
        return ("reg", source[1], source[2])


def clock_polarity(netlist, masters, net):
    """Clock source of a net through buffers and inverters, as the clock tree builds it, and whether it is inverted"""
    inverted = False
    while True:
        source = clock_source(netlist, masters, net)
        if source[0] == "clock":
            return source + (inverted,)
        master = masters[netlist.instances[source[1]][0]]
        if not (master.kind == "comb" and len(master.inputs) == 1 and
                master.functions.get(source[2]) == ("not", ("var", master.inputs[0]))):
            return source + (inverted,)
        inverted = not inverted
        net = netlist.instances[source[1]][1][master.inputs[0]]


# Routed DEF

class RoutedDesign:
    def __init__(self):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.by_plain_instance = {}
        self.by_plain_net = {}


def plain(name):
    return name.replace("\\", "")


def read_def(path, masters):
    design = RoutedDesign()
    section = None
    current = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("PINS "):
                section = "pins"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                current = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                design.components[words[1]] = words[2]
            elif section == "pins":
                if stripped.startswith("- "):
                    pin_name = stripped.split()[1]
                    design.pins[pin_name] = None
                match = re.search(r"\+ DIRECTION (\w+)", stripped)
                if match and pin_name:
                    design.pins[pin_name] = match.group(1).lower()
            elif section == "nets":
                if stripped.startswith("- "):
                    words = stripped.split()
                    current = words[1]
                    design.nets[current] = []
                    rest = stripped[len("- ") + len(current):]
                elif current is not None and stripped.startswith("("):
                    rest = stripped
                else:
                    current = None if stripped.startswith("+") or stripped.endswith(";") else current
                    continue
                head = rest.split("+", 1)[0]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    design.nets[current].append((instance, pin))
                if "+" in rest or rest.rstrip().endswith(";"):
                    current = None
    if not design.components or not design.nets:
        raise EcoError(f"{path}: no components or nets")
    for table, plain_table in ((design.components, design.by_plain_instance), (design.nets, design.by_plain_net)):
        for name in table:
            key = plain(name)
            plain_table[key] = None if key in plain_table else name
    return design


def def_driver(design, masters, net):
    drivers = []
    for instance, pin in design.nets.get(net, []):
        if instance == "PIN":
            if design.pins.get(pin) == "input":
                drivers.append(("port", pin, None))
            continue
        master = masters.get(design.components.get(instance))
        if master is None:
            drivers.append(("unknown", instance, pin))
        elif master.pins.get(pin) == "output":
            drivers.append(("inst", instance, pin))
    return drivers


# Change file in Tcl

def tcl_word(text):
    text = str(text)
    if re.fullmatch(r"[A-Za-z0-9_.:/@+\-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\") or "\n" in text:
        raise EcoError(f"cannot write the name '{text}' as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(item if isinstance(item, TclRaw) else tcl_word(item) for item in items)


class TclRaw(str):
    pass


def tcl_sublist(items):
    return TclRaw("{" + tcl_list(items) + "}")


def parse_tcl_list(text, where):
    items = []
    position = 0
    length = len(text)
    while True:
        while position < length and text[position].isspace():
            position += 1
        if position >= length:
            return items
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while position < length and depth:
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            if depth:
                raise EcoError(f"{where}: unbalanced braces")
            items.append(text[start:position - 1])
            if position < length and not text[position].isspace():
                raise EcoError(f"{where}: text after a closing brace")
        elif text[position] == '"':
            raise EcoError(f"{where}: quoted words are not used in a change file")
        else:
            word = []
            while position < length and not text[position].isspace():
                if text[position] == "\\" and position + 1 < length:
                    word.append(text[position + 1])
                    position += 2
                    continue
                word.append(text[position])
                position += 1
            items.append("".join(word))


def read_changes(path):
    text = Path(path).read_text()
    variables = {}
    body = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
    for match in re.finditer(r"set\s+::(\w+)\s+\{", body):
        start = match.end()
        depth = 1
        position = start
        while position < len(body) and depth:
            if body[position] == "\\":
                position += 2
                continue
            if body[position] == "{":
                depth += 1
            elif body[position] == "}":
                depth -= 1
            position += 1
        if depth:
            raise EcoError(f"{path}: unbalanced braces in ::{match.group(1)}")
        variables[match.group(1)] = body[start:position - 1]
    expected = ("eco_cells", "eco_endpoints", "eco_registers_added", "eco_registers_removed")
    missing = [name for name in expected if name not in variables]
    if missing:
        raise EcoError(f"{path}: no {', '.join(missing)}")
    cells = []
    for item in parse_tcl_list(variables["eco_cells"], path):
        fields = parse_tcl_list(item, path)
        if len(fields) != 3:
            raise EcoError(f"{path}: cell entry '{item}' has not three fields")
        pins = parse_tcl_list(fields[2], path)
        if len(pins) % 2:
            raise EcoError(f"{path}: cell {fields[0]} has an odd pin list")
        connections = {pins[index]: tuple(parse_tcl_list(pins[index + 1], path)) for index in range(0, len(pins), 2)}
        if len(connections) * 2 != len(pins):
            raise EcoError(f"{path}: cell {fields[0]} names a pin twice")
        cells.append((fields[0], fields[1], connections))
    points = []
    for item in parse_tcl_list(variables["eco_endpoints"], path):
        fields = parse_tcl_list(item, path)
        if fields and fields[0] == "pin" and len(fields) == 4:
            points.append(("pin", fields[1], fields[2], tuple(parse_tcl_list(fields[3], path))))
        elif fields and fields[0] == "port" and len(fields) == 3:
            points.append(("port", fields[1], None, tuple(parse_tcl_list(fields[2], path))))
        else:
            raise EcoError(f"{path}: endpoint entry '{item}' is malformed")
    return {
        "cells": cells,
        "endpoints": points,
        "added": parse_tcl_list(variables["eco_registers_added"], path),
        "removed": parse_tcl_list(variables["eco_registers_removed"], path),
    }


# Patch derivation

class Patch:
    def __init__(self, context):
        self.context = context
        self.cells = []
        self.cell_of_instance = {}
        self.built = {}
        self.reused = {}
        self.net_count = 0
        self.cell_count = 0
        self.register_names = {}
        self.planned = set()

    def new_net(self):
        self.net_count += 1
        return ("net", f"eco_net_{self.net_count}")

    def add_register(self, name):
        context = self.context
        master_name, connections = context.new.instances[name]
        eco_name = added_register_name(name)
        if eco_name in context.routed.by_plain_instance or eco_name in self.register_names.values():
            raise EcoError(f"the added register name {eco_name} is taken")
        self.register_names[name] = eco_name
        pins = {}
        for pin in context.masters[master_name].outputs():
            pins[pin] = self.new_net()
            self.built[context.hasher.intern(("reg", name, pin))] = pins[pin]
        self.cells.append([eco_name, master_name, pins, name])
        self.cell_of_instance[name] = pins

    def register_inputs(self, name):
        """Data pins of a new register and their nodes"""
        context = self.context
        master_name, connections = context.new.instances[name]
        master = context.masters[master_name]
        found = {}
        for pin in master.inputs:
            if pin not in connections:
                raise EcoError(f"the new register {name} leaves {pin} open")
            if pin not in master.clock_pins:
                found[pin] = context.new_hash(connections[pin])
        return found

    def finish_register(self, name, nodes):
        context = self.context
        master_name, connections = context.new.instances[name]
        master = context.masters[master_name]
        pins = self.cell_of_instance[name]
        for pin in master.inputs:
            if pin in master.clock_pins:
                source = clock_source(context.new, context.masters, connections[pin])
                if source[0] != "clock" or source[1] not in context.routed.pins:
                    raise EcoError(f"the clock of the new register {name} comes from {source[1:]}, not a top port")
                pins[pin] = ("clock", source[1])
            else:
                pins[pin] = self.resolve(nodes[pin])

    def plan(self, roots):
        self.planned |= self.costed(roots)

    def free(self, node):
        context = self.context
        return node in self.built or node in context.reusable or node in context.functional or \
            context.hasher.keys[node][0] != "cell"

    def costed(self, roots):
        """Nodes that resolving the roots would build as cells"""
        context = self.context
        seen = set()
        found = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node in seen:
                continue
            seen.add(node)
            if node in self.planned or self.free(node):
                continue
            found.add(node)
            if node not in context.inverted:
                stack.extend(context.hasher.keys[node][3])
        return found

    def cost(self, roots):
        return len(self.costed(roots))

    def resolve(self, node):
        context = self.context
        if node in self.built:
            return self.built[node]
        key = context.hasher.keys[node]
        if node in context.reusable:
            result = context.reusable[node]
            if result[0] == "old":
                self.reused.setdefault(result[1], (context.origin(node), "same structure"))
        elif node in context.functional:
            result = context.reusable[context.functional[node]]
            self.reused.setdefault(" ".join(result) if result[0] != "old" else result[1],
                                   (context.origin(node), "same function"))
        elif node in context.inverted:
            source = context.reusable[context.inverted[node]]
            if source[0] == "old":
                self.reused.setdefault(source[1], (context.origin(node), "inverted"))
            result = self.new_net()
            master = context.inverter
            self.cell_count += 1
            self.cells.append([f"eco_cell_{self.cell_count}", master.name,
                               {master.inputs[0]: source, master.outputs()[0]: result},
                               f"inverse of {' '.join(source)}"])
        elif key[0] == "reg":
            raise EcoError(f"leaf {key[1]}/{key[2]} is not a register of the routed design")
        elif key[0] == "port":
            raise EcoError(f"input port {key[1]} of the new netlist is not in the routed design")
        elif key[0] != "cell":
            raise EcoError(f"cannot resolve {key}")
        else:
            master = context.hasher.family_master[key[1]]
            pins = {}
            for pin in master.outputs():
                pins[pin] = self.new_net()
            result = pins[key[2]]
            self.built[node] = result
            self.cell_count += 1
            self.cells.append([f"eco_cell_{self.cell_count}", master.name, pins, context.origin(node)])
            for pin, child in zip(master.inputs, key[3]):
                pins[pin] = self.resolve(child)
        self.built[node] = result
        return result


class Context:
    pass


REUSE_CHECKS = ("equal in structure", "proved equal", "replaced by another routed net", "kept as a complement",
                "of another function", "undecided")
LEAF_PRIORITY = {"const": 0, "port": 1, "reg": 2, "old": 3}


def reusable_nodes(context, old_hash):
    """Connections of the routed design, by the cone hash of their function"""
    masters = context.masters
    hasher = context.hasher
    reusable = {hasher.zero: ("const", "0"), hasher.one: ("const", "1")}
    rejected = defaultdict(int)
    for bit, direction in sorted(context.old.port_bits.items()):
        if direction == "input" and bit in context.routed.pins:
            reusable[hasher.intern(("port", bit))] = ("port", bit)
    for name, (master_name, connections) in sorted(context.old.instances.items()):
        master = masters[master_name]
        if master.kind not in STATE_KINDS:
            continue
        routed = context.routed.by_plain_instance.get(name)
        if routed is None:
            rejected["registers not in the routed design"] += 1
            continue
        for pin in master.outputs():
            if pin in connections:
                reusable[hasher.intern(("reg", name, pin))] = ("reg", routed, pin)
    for net, source in sorted(context.old.driver.items()):
        if source[0] != "inst":
            continue
        master = masters[context.old.instances[source[1]][0]]
        if master.kind != "comb":
            continue
        node = old_hash(net)
        if node in reusable:
            continue
        routed_net = context.routed.by_plain_net.get(net)
        if routed_net is None:
            rejected["nets not in the routed design"] += 1
            continue
        drivers = def_driver(context.routed, masters, routed_net)
        if len(drivers) != 1:
            rejected["nets without a single driver in the routed design"] += 1
            continue
        kind, instance, pin = drivers[0]
        same_driver = kind == "inst" and plain(instance) == source[1] and pin == source[2]
        through_buffer = kind == "inst" and masters[context.routed.components[instance]].is_buffer()
        if not (same_driver or through_buffer):
            rejected["nets driven by another cell in the routed design"] += 1
            continue
        reusable[node] = ("old", routed_net)
    check_routed_functions(context, reusable, rejected)
    return reusable, rejected


def check_routed_functions(context, reusable, rejected):
    """Each reused net must carry in the routed netlist what its namesake carries in the old synthesis"""
    # Repair can put an inverter in front of a kept driver and swap the driver's function, so a
    # net that keeps its name and driver may carry the complement, or something else altogether
    hasher = context.hasher
    checks = context.reuse_checks
    claims = []
    for node, connection in sorted(reusable.items()):
        if connection[0] != "old":
            continue
        routed_node = context.routed_hash(plain(connection[1]))
        if routed_node == node:
            checks["equal in structure"] += 1
            continue
        signature = hasher.signature(node)
        routed_signature = hasher.signature(routed_node)
        if routed_signature == signature:
            claims.append(("eq", node, routed_node))
        elif routed_signature == hasher.mask & ~signature:
            claims.append(("inv", node, routed_node))
        else:
            claims.append(("differs", node, routed_node))
    proved = context.prover.prove([claim for claim in claims if claim[0] != "differs"])
    results = iter(proved)
    for kind, node, routed_node in claims:
        result = next(results) if kind != "differs" else False
        if kind == "eq" and result:
            checks["proved equal"] += 1
            continue
        net = reusable.pop(node)[1]
        other = routed_net_equal_to(context, node)
        if kind == "inv" and result:
            context.complements[plain(net)] = other
        if other is not None:
            reusable[node] = ("old", other)
            checks["replaced by another routed net"] += 1
        elif kind == "inv" and result:
            complement = hasher.simplify(NOT, {"A": node})
            if complement not in reusable:
                reusable[complement] = ("old", net)
            checks["kept as a complement"] += 1
        else:
            checks["undecided" if kind != "differs" and result is None else "of another function"] += 1
            rejected["nets of another function in the routed netlist"] += 1


def routed_net_equal_to(context, node):
    """A net of the routed netlist with the function of a node: the same cone, or one proved equal"""
    hasher = context.hasher
    if context.routed_index is None:
        by_node = defaultdict(list)
        netlist = context.routed_netlist
        for net, source in netlist.driver.items():
            if source[0] != "inst" or context.routed.by_plain_net.get(net) is None:
                continue
            master = context.masters[netlist.instances[source[1]][0]]
            if master.kind == "comb":
                by_node[context.routed_hash(net)].append((master.is_buffer(), net))
        by_signature = {}
        for routed_node in sorted(by_node):
            by_signature.setdefault(hasher.signature(routed_node), routed_node)
        context.routed_index = (by_node, by_signature)
    by_node, by_signature = context.routed_index
    routed_node = node if node in by_node else by_signature.get(hasher.signature(node))
    if routed_node is None or (routed_node != node and not context.prover.prove([("eq", node, routed_node)])[0]):
        return None

    # The net that a logic cell drives, ahead of the copies behind repair buffers
    _, net = min(by_node[routed_node])
    return context.routed.by_plain_net[net]


def match_functions(context, roots):
    """Nodes that equal, or invert, a reusable node, proved by the SAT solver"""
    hasher = context.hasher
    by_signature = {}
    for node, connection in context.reusable.items():
        entry = (LEAF_PRIORITY[connection[0]], node)
        signature = hasher.signature(node)
        if signature not in by_signature or entry < by_signature[signature]:
            by_signature[signature] = entry
    claims = []
    seen = set()
    stack = list(roots)
    while stack:
        node = stack.pop()
        if node in seen or node in context.reusable or node in context.matched:
            continue
        seen.add(node)
        key = hasher.keys[node]
        if key[0] != "cell":
            continue
        stack.extend(key[3])
        signature = hasher.signature(node)
        if signature in by_signature:
            claims.append(("eq", node, by_signature[signature][1]))
        elif hasher.mask & ~signature in by_signature:
            claims.append(("inv", node, by_signature[hasher.mask & ~signature][1]))
    for claim, proved in zip(claims, context.prover.prove(claims)):
        context.matched.add(claim[1])
        if proved:
            (context.functional if claim[0] == "eq" else context.inverted)[claim[1]] = claim[2]
        elif proved is None:
            context.undecided += 1
    context.function_claims += len(claims)


def plan_endpoint(context, patch, old_node, new_node):
    """The cheapest node for a changed endpoint: the new cone, or a multiplexer that keeps the old
    function outside a condition"""
    hasher = context.hasher
    prover = context.prover
    match_functions(context, [new_node])
    options = [(patch.cost([new_node]), 0, new_node, "copied")]
    if old_node in context.reusable or old_node in context.functional:
        for cost, node, description in patch_options(context, patch, old_node, new_node):
            options.append((cost, 1, node, description))
    for cost, _, node, description in sorted(options):
        if node == new_node or prover.prove([("eq", node, new_node)])[0]:
            return node, cost, description
    raise EcoError("no patch proved equal to the new cone")


def patch_options(context, patch, old_node, new_node):
    hasher = context.hasher
    prover = context.prover
    difference = hasher.simplify(XOR, {"A": old_node, "B": new_node})
    difference_signature = hasher.signature(difference)
    free = set(context.reusable) | set(context.functional) | set(patch.built)

    # Single conditions: nodes, or their complements, that hold wherever the functions differ
    candidates = {}
    for node in range(len(hasher.keys)):
        key = hasher.keys[node]
        if key[0] == "const" or node == difference:
            continue
        signature = hasher.signature(node)
        for inverted, onset in ((False, signature), (True, hasher.mask & ~signature)):
            if difference_signature & ~onset or onset == hasher.mask:
                continue
            entry = (bin(onset).count("1"), patch.cost([node]), node, inverted)
            if onset not in candidates or entry < candidates[onset]:
                candidates[onset] = entry
    tight = sorted(candidates.values())[:context.candidates]
    cheap = sorted(candidates.values(), key=lambda entry: (entry[1], entry[0]))[:context.candidates]
    singles = list(dict.fromkeys(tight + cheap))
    proved = prover.prove([("imp", difference, condition_node(hasher, node, inverted))
                           for _, _, node, inverted in singles])
    singles = [entry for entry, result in zip(singles, proved) if result]

    # Pairs of them, which hold there too
    conditions = [(node, f"{'!' if inverted else ''}{context.origin(node)}",
                   condition_node(hasher, node, inverted)) for _, _, node, inverted in singles]
    ranked = list(dict.fromkeys(sorted(singles, key=lambda entry: (entry[1], entry[0]))[:8] + sorted(singles)[:8]))
    pairs = {}
    for first, second in itertools.combinations(ranked, 2):
        function = parse_function(f"{'!' if first[3] else ''}A & {'!' if second[3] else ''}B")
        node = hasher.simplify(function, {"A": first[2], "B": second[2]})
        if node is None or node in (hasher.zero, hasher.one) or node in pairs:
            continue
        onset = bin(hasher.signature(node)).count("1")
        if onset < min(first[0], second[0]):
            description = (f"{'!' if first[3] else ''}{context.origin(first[2])} & "
                           f"{'!' if second[3] else ''}{context.origin(second[2])}")
            pairs[node] = (onset, first[1] + second[1], description)
            context.labels.setdefault(node, f"({description})")
    for node, (_, _, description) in sorted(pairs.items(), key=lambda item: item[1][:2])[:context.candidates]:
        conditions.append((node, description, node))

    # Value under each condition: a node that already exists, or the new cone with what the condition fixes
    cone = [node for node in hasher.cone([new_node]) if hasher.keys[node][0] != "const"]
    free_list = sorted(free)
    claims = []
    for _, _, condition in conditions:
        onset = hasher.signature(condition)
        target = hasher.signature(new_node) & onset
        matches = {}
        for node in free_list:
            signature = hasher.signature(node)
            if signature & onset == target and signature not in matches:
                matches[signature] = node
        for node in list(matches.values())[:8]:
            claims.append(("eqon", condition, node, new_node))
        for node in cone:
            signature = hasher.signature(node)
            if onset & ~signature == 0:
                claims.append(("imp", condition, node))
            elif onset & signature == 0:
                claims.append(("impn", condition, node))
    results = dict(zip(claims, prover.prove(claims)))
    options = []
    for select, description, condition in conditions:
        values = [claim[2] for claim, result in results.items()
                  if result and claim[0] == "eqon" and claim[1] == condition]
        constants = {claim[2]: 1 if claim[0] == "imp" else 0 for claim, result in results.items()
                     if result and claim[0] in ("imp", "impn") and claim[1] == condition}
        values.append(hasher.substitute(new_node, constants))
        for value in values[:1] + values[-1:]:
            patched = hasher.simplify(MUX, {"A0": old_node, "A1": value, "S": condition})
            if patched is None:
                continue
            match_functions(context, [patched])
            options.append((patch.cost([patched]), patched, f"kept outside {description}"))
    return options


def remap(context, patch, roots):
    """Area cover of the cells to add by library cells over cuts of up to four inputs"""
    hasher = context.hasher

    def inputs(node):
        if node in context.inverted:
            return [context.inverted[node]]
        return list(hasher.keys[node][3])

    order = []
    seen = set()
    stack = [(node, False) for node in roots]
    while stack:
        node, done = stack.pop()
        if done:
            order.append(node)
            continue
        if node in seen or patch.free(node):
            continue
        seen.add(node)
        stack.append((node, True))
        stack.extend((child, False) for child in inputs(node))
    fanout = defaultdict(int)
    for node in order:
        for child in inputs(node):
            fanout[child] += 1
    for node in roots:
        fanout[node] += 1

    def truth(node, variables):
        patterns, mask = truth_patterns(len(variables))
        values = dict(zip(variables, patterns))

        def value(current):
            if current not in values:
                if current in context.inverted:
                    values[current] = mask & ~value(context.inverted[current])
                else:
                    key = hasher.keys[current]
                    if key[0] != "cell":
                        raise EcoError(f"cut of node {node} misses leaf {current}")
                    master = hasher.family_master[key[1]]
                    inputs_values = {pin: value(child) for pin, child in zip(master.inputs, key[3])}
                    values[current] = evaluate(master.functions[key[2]], inputs_values, mask)
            return values[current]
        return value(node)

    cuts = {}
    best = {}

    def flow(node):
        if patch.free(node):
            return 0.0
        return best[node][0] / max(1, fanout[node])

    for node in order:
        sets = {frozenset()}
        for child in inputs(node):
            options = [frozenset([child])] if patch.free(child) else cuts[child]
            sets = {first | second for first in sets for second in options if len(first | second) <= 4}
            sets = set(sorted(sets, key=lambda cut: (len(cut), sorted(cut)))[:48])
        cuts[node] = [frozenset([node])] + sorted(sets, key=lambda cut: (len(cut), sorted(cut)))
        choices = [(1 + sum(flow(child) for child in inputs(node)), 1, node, None)]
        for cut in cuts[node][1:]:
            variables = sorted(cut)
            result = hasher.realize(variables, truth(node, variables))
            if result is None:
                continue
            if result in cut or hasher.keys[result][0] != "cell" or patch.free(result):
                choices.append((flow(result), 0, result, "same"))
            else:
                choices.append((1 + sum(flow(child) for child in hasher.keys[result][3]), 0, result, "cell"))
        best[node] = min(choices, key=lambda choice: (choice[0], choice[1]))

    mapped = {}

    def build(node):
        if patch.free(node):
            return node
        if node not in mapped:
            _, _, result, kind = best[node]
            if kind is None:
                if node in context.inverted:
                    mapped[node] = node
                else:
                    key = hasher.keys[node]
                    mapped[node] = hasher.make_cell(key[1], key[2], [build(child) for child in key[3]])
            elif kind == "same":
                mapped[node] = build(result)
            else:
                key = hasher.keys[result]
                mapped[node] = hasher.make_cell(key[1], key[2], [build(child) for child in key[3]])
        return mapped[node]

    return {node: build(node) for node in roots}


def condition_node(hasher, node, inverted):
    return hasher.simplify(NOT, {"A": node}) if inverted else node


def derive(arguments):
    started = time.time()
    context = Context()
    masters = load_masters(arguments)
    context.masters = masters
    context.candidates = arguments.candidates
    context.old = read_netlist(arguments.old, masters, arguments.top)
    context.new = read_netlist(arguments.new, masters, arguments.top)
    context.routed = read_def(arguments.defin, masters)
    context.routed_netlist = read_netlist(arguments.routed, masters, arguments.top)
    families = {masters[master_name].family_name for netlist in (context.old, context.new)
                for master_name, _ in netlist.instances.values()}
    context.hasher = Hasher(masters, families)
    context.inverter = pick_inverter(masters, families)
    context.prover = Prover(context.hasher, arguments.solver_timeout)
    context.constants = held_constants(arguments, context.routed_netlist)
    context.routed_hash = context.hasher.hashes(context.routed_netlist, {}, context.constants, fold=True)
    context.routed_index = None
    context.reuse_checks = defaultdict(int)
    context.complements = {}
    try:
        derive_with(arguments, context, started)
    finally:
        context.prover.close()


def derive_with(arguments, context, started):
    masters = context.masters
    hasher = context.hasher
    context.undecided = 0
    context.function_claims = 0
    old_hash = hasher.hashes(context.old)
    new_hash = hasher.hashes(context.new)
    context.new_hash = new_hash

    def routed_instance(name):
        found = context.routed.by_plain_instance.get(name)
        if found is None:
            raise EcoError(f"instance {name} is not in the routed design by name")
        return found

    # Endpoints and registers
    old_points = endpoints(context.old, masters)
    new_points = endpoints(context.new, masters)
    old_registers = registers(context.old, masters)
    new_registers = registers(context.new, masters)
    context.added_registers = sorted(new_registers - old_registers)
    removed_registers = sorted(old_registers - new_registers)
    for netlist, other in ((context.old, context.new), (context.new, context.old)):
        for name, (master_name, _) in netlist.instances.items():
            if masters[master_name].kind == "macro" and name not in other.instances:
                raise EcoError(f"macro or partition {name} is only in {netlist.path}")
    if context.old.port_bits != context.new.port_bits:
        raise EcoError("the two netlists have different ports")
    for name in sorted(old_registers & new_registers):
        old_master = masters[context.old.instances[name][0]]
        new_master = masters[context.new.instances[name][0]]
        if old_master.family_name != new_master.family_name:
            raise EcoError(f"register {name} is {old_master.name} before and {new_master.name} after")
        for pin in sorted(new_master.clock_pins):
            before = clock_source(context.old, masters, context.old.instances[name][1][pin])
            after = clock_source(context.new, masters, context.new.instances[name][1][pin])
            if before != after:
                raise EcoError(f"register {name} changes its clock from {before[1:]} to {after[1:]}")
    only_new = sorted(set(new_points) - set(old_points))
    only_old = sorted(set(old_points) - set(new_points))
    for key in only_new:
        if key[0] != "pin" or key[1] not in context.added_registers:
            raise EcoError(f"endpoint {key} is only in the new netlist and belongs to no new register")
    for key in only_old:
        if key[0] != "pin" or key[1] not in removed_registers:
            raise EcoError(f"endpoint {key} is only in the old netlist and belongs to no removed register")

    # Endpoints whose cones differ, by structure and then by function
    differing = []
    same_structure = 0
    for key in sorted(set(old_points) & set(new_points)):
        before = old_hash(old_points[key])
        after = new_hash(new_points[key])
        if before == after:
            same_structure += 1
        else:
            differing.append((key, before, after))
    context.same_structure = same_structure
    origins = {}
    for netlist_hash in (new_hash, old_hash):
        for net, node in sorted(netlist_hash.memo.items()):
            origins.setdefault(node, net)
    context.labels = {}
    context.origin = lambda node: origins.get(node) or context.labels.get(node) or f"patch node {node}"
    claims = [("eq", before, after) for _, before, after in differing
              if hasher.signature(before) == hasher.signature(after)]
    proved = dict(zip(claims, context.prover.prove(claims)))
    changed = []
    restructured = []
    for key, before, after in differing:
        result = proved.get(("eq", before, after), False)
        reason = explain(context, before, after, result)
        (restructured if result else changed).append((key, before, after, reason))

    # Leaf values that tell the changed functions apart
    models = []
    for key, before, after, _ in changed:
        models += context.prover.examples(("eq", before, after), arguments.examples)
    hasher.add_models(models)

    # Reuse of the routed design's nets
    context.reusable, context.rejected = reusable_nodes(context, old_hash)
    context.functional = {}
    context.inverted = {}
    context.matched = set()

    # Cells to add: each endpoint planned against what the ones before it add
    patch = Patch(context)
    for name in context.added_registers:
        patch.add_register(name)
    chosen = []
    for key, before, after, reason in changed:
        node, cost, description = plan_endpoint(context, patch, before, after)
        chosen.append([key, node, cost, description])
        patch.plan([node])
    register_nodes = {}
    for name in context.added_registers:
        register_nodes[name] = patch.register_inputs(name)
        match_functions(context, list(register_nodes[name].values()))
        patch.plan(list(register_nodes[name].values()))

    # One cover of all of them by library cells
    roots = [item[1] for item in chosen] + [node for nodes in register_nodes.values() for node in nodes.values()]
    patch.planned = set()
    mapped = remap(context, patch, roots)
    context.remap = (patch.cost(roots), patch.cost(list(mapped.values())))
    if context.remap[1] < context.remap[0]:
        for item in chosen:
            item[1] = mapped[item[1]]
        for nodes in register_nodes.values():
            for pin in nodes:
                nodes[pin] = mapped[nodes[pin]]

    redriven = []
    plans = []
    for key, node, cost, description in chosen:
        count = len(patch.cells)
        connection = patch.resolve(node)
        plans.append((key, len(patch.cells) - count, description))
        if key[0] == "pin":
            routed = routed_instance(key[1])
            master = masters.get(context.routed.components[routed])
            if master is None or key[2] not in master.pins:
                raise EcoError(f"the routed instance {key[1]} has no pin {key[2]}")
            redriven.append(("pin", routed, key[2], connection))
        else:
            if key[1] not in context.routed.pins:
                raise EcoError(f"output port {key[1]} is not in the routed design")
            redriven.append(("port", key[1], None, connection))
    for name in context.added_registers:
        count = len(patch.cells)
        patch.finish_register(name, register_nodes[name])
        plans.append((("pin", name, "inputs"), len(patch.cells) - count, "copied"))
    removed_routed = [routed_instance(name) for name in removed_registers]

    # Change file, read back and applied to the routed netlist
    draft = Path(arguments.output + ".draft")
    write_changes(arguments, draft, patch, redriven, removed_routed)
    try:
        changes = read_changes(draft)
        patched, dropped = apply_changes(context.routed_netlist, changes, masters)
        rename = {eco_name: name for name, eco_name in patch.register_names.items()}
        checked = check_patched(hasher, context.prover,
                                hasher.hashes(patched, rename, context.constants, fold=True),
                                hasher.hashes(context.new, {}, context.constants, fold=True),
                                set(arguments.scan_data))
    except EcoError:
        draft.unlink()
        raise
    draft.replace(arguments.output)

    context.seconds = time.time() - started
    write_report(arguments, context, changed, restructured, only_new, only_old, patch,
                 redriven, removed_registers, dropped, checked, plans, len(models))
    print(f"eco_diff.py: {len(changed)} endpoints changed, {len(restructured)} restructured, "
          f"{len(context.added_registers)} registers added, {len(removed_registers)} removed, "
          f"{len(patch.cells)} cells added, {len(patch.reused)} nets reused, {len(dropped)} cells dead, "
          f"{context.seconds:.0f} s; {arguments.output}, {arguments.report}")


def pick_inverter(masters, families):
    inverters = [master for master in masters.values()
                 if master.kind == "comb" and len(master.inputs) == 1 and len(master.functions) == 1
                 and next(iter(master.functions.values())) == ("not", ("var", master.inputs[0]))
                 and master.family_name in families]
    if not inverters:
        raise EcoError("the libraries have no inverter")
    return min(inverters, key=lambda master: (master.area, master.name))


def explain(context, before, after, proved):
    hasher = context.hasher
    old_leaves = hasher.support(before)
    new_leaves = hasher.support(after)
    added = sorted(hasher.describe(node) for node in new_leaves - old_leaves)
    removed = sorted(hasher.describe(node) for node in old_leaves - new_leaves)
    parts = []
    if added:
        parts.append("reads " + ", ".join(shorten(added)))
    if removed:
        parts.append("no longer reads " + ", ".join(shorten(removed)))
    if proved:
        parts.append(f"restructured, same function of {len(new_leaves)} leaves (proved)")
    elif proved is None:
        parts.append("restructured, equal in simulation but undecided by the SAT solver, so re-driven")
    elif hasher.signature(before) != hasher.signature(after):
        parts.append("function differs in simulation")
    else:
        parts.append("function differs (SAT solver)")
    return "; ".join(parts)


def shorten(names, limit=6):
    if len(names) <= limit:
        return names
    return names[:limit] + [f"and {len(names) - limit} more"]


def load_masters(arguments):
    masters = {}
    for path in arguments.lib:
        read_liberty(path, masters)
    read_lef_macro(arguments.partition_lef, arguments.partition, masters)

    # Drive strengths of one function
    groups = defaultdict(list)
    for master in masters.values():
        groups[re.sub(r"_\d+$", "", master.name)].append(master)
    for family, members in groups.items():
        first = members[0]
        if all(member.kind == first.kind and member.pins == first.pins and member.functions == first.functions
               for member in members):
            for member in members:
                member.family_name = family
    return masters


def connection_text(connection):
    return tcl_sublist(connection)


def write_changes(arguments, path, patch, redriven, removed_routed):
    # Names keep the DEF's escapes (u_ctrl.rdata\[0\]), as the database holds them, inside braces
    # so that a Tcl list read leaves the backslashes in place
    lines = [f"# Generated by scripts/eco_diff.py from {arguments.old} (before), {arguments.new} (after), "
             f"{arguments.routed} and {arguments.defin} (routed); do not edit", ""]
    lines.append("set ::eco_cells {")
    for eco_name, master_name, pins, source in patch.cells:
        pin_items = []
        for pin in sorted(pins):
            pin_items += [pin, connection_text(pins[pin])]
        lines.append("    " + tcl_sublist([eco_name, master_name, tcl_sublist(pin_items)]))
    lines.append("}")
    lines.append("")
    lines.append("set ::eco_endpoints {")
    for kind, name, pin, connection in redriven:
        items = [kind, name] + ([pin] if kind == "pin" else []) + [connection_text(connection)]
        lines.append("    " + tcl_sublist(items))
    lines.append("}")
    lines.append("")
    added = [patch.register_names[name] for name in patch.context.added_registers]
    lines.append("set ::eco_registers_added {" + (" " + tcl_list(added) + " " if added else "") + "}")
    lines.append("set ::eco_registers_removed {" +
                 (" " + tcl_list(removed_routed) + " " if removed_routed else "") + "}")
    Path(path).write_text("\n".join(lines) + "\n")


# Patched copy of the old netlist

def apply_changes(old, changes, masters):
    netlist = Netlist(old.path + " (patched)")
    netlist.top = old.top
    netlist.ports = list(old.ports)
    netlist.port_bits = dict(old.port_bits)
    netlist.vectors = dict(old.vectors)
    netlist.instances = {name: (master, dict(connections)) for name, (master, connections) in old.instances.items()}
    netlist.assigns = list(old.assigns)
    connect(netlist, masters)

    def old_instance(name):
        key = plain(name)
        if key not in netlist.instances:
            raise EcoError(f"change file: instance {name} is not in {old.path}")
        return key

    # Re-driven output ports keep their old net under another name
    renamed = {}
    for kind, name, _, _ in changes["endpoints"]:
        if kind != "port":
            continue
        if netlist.port_bits.get(name) != "output":
            raise EcoError(f"change file: {name} is not an output port")
        replacement = f"eco_old_{re.sub(r'[^A-Za-z0-9_]', '_', name)}"
        renamed[name] = replacement
    if renamed:
        for instance_name, (master_name, connections) in netlist.instances.items():
            for pin, net in connections.items():
                if net in renamed:
                    connections[pin] = renamed[net]
        netlist.assigns = [(renamed.get(left, left), renamed.get(right, right)) for left, right in netlist.assigns]
        connect(netlist, masters)

    eco_nets = set()
    for eco_name, master_name, pins in changes["cells"]:
        for pin, connection in pins.items():
            if connection[0] == "net":
                eco_nets.add(connection[1])

    def net_of(connection):
        kind = connection[0]
        if kind == "net" and len(connection) == 2:
            if connection[1] not in eco_nets:
                raise EcoError(f"change file: net {connection[1]} is driven by no added cell")
            return connection[1]
        if kind == "reg" and len(connection) == 3:
            instance = old_instance(connection[1])
            master = masters[netlist.instances[instance][0]]
            if master.pins.get(connection[2]) != "output":
                raise EcoError(f"change file: {connection[1]} has no output {connection[2]}")
            net = netlist.instances[instance][1].get(connection[2])
            if net is None:
                raise EcoError(f"change file: output {connection[2]} of {connection[1]} is open")
            return net
        if kind == "old" and len(connection) == 2:
            net = plain(connection[1])
            net = renamed.get(net, net)
            if net not in netlist.driver:
                raise EcoError(f"change file: net {connection[1]} is not in {old.path}")
            return net
        if kind in ("port", "clock") and len(connection) == 2:
            if netlist.port_bits.get(connection[1]) != "input":
                raise EcoError(f"change file: {connection[1]} is not an input port")
            return connection[1]
        if kind == "const" and len(connection) == 2 and connection[1] in ("0", "1"):
            return CONST1 if connection[1] == "1" else CONST0
        raise EcoError(f"change file: cannot read the connection {connection}")

    for eco_name, master_name, pins in changes["cells"]:
        if master_name not in masters:
            raise EcoError(f"change file: unknown cell type {master_name}")
        master = masters[master_name]
        if eco_name in netlist.instances or not eco_name.startswith("eco_"):
            raise EcoError(f"change file: bad or repeated cell name {eco_name}")
        missing = [pin for pin in master.inputs + master.outputs() if pin not in pins]
        if missing:
            raise EcoError(f"change file: {eco_name} leaves {', '.join(missing)} open")
        for pin, connection in pins.items():
            if master.pins.get(pin) == "output" and connection[0] != "net":
                raise EcoError(f"change file: output {pin} of {eco_name} is not an added net")
        netlist.instances[eco_name] = (master_name, {pin: net_of(connection) for pin, connection in pins.items()})

    for kind, name, pin, connection in changes["endpoints"]:
        net = net_of(connection)
        if kind == "pin":
            instance = old_instance(name)
            master = masters[netlist.instances[instance][0]]
            if master.pins.get(pin) != "input":
                raise EcoError(f"change file: {name} has no input {pin}")
            netlist.instances[instance][1][pin] = net
        else:
            netlist.assigns.append((name, net))

    for name in changes["removed"]:
        del netlist.instances[old_instance(name)]
    for name in changes["added"]:
        if name not in netlist.instances or masters[netlist.instances[name][0]].kind not in ("ff", "gate"):
            raise EcoError(f"change file: added register {name} is not an added register cell")

    # Cells whose outputs the change leaves driving nothing
    # Tie cells that drive only diodes have no load in a netlist, and they stay.
    idle = {name for name, (master_name, connections) in old.instances.items()
            if all(not old.loads.get(connections.get(pin), []) for pin in masters[master_name].outputs())}
    dropped = []
    connect(netlist, masters)
    while True:
        dead = []
        for name, (master_name, connections) in netlist.instances.items():
            master = masters[master_name]
            if master.kind not in ("comb", "tie") or name in idle:
                continue
            if all(not netlist.loads.get(connections.get(pin), []) for pin in master.outputs()):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            if name.startswith("eco_"):
                raise EcoError(f"change file: the added cell {name} drives nothing")
            del netlist.instances[name]
            dropped.append(name)
        connect(netlist, masters)
    for net, loads in netlist.loads.items():
        if net not in netlist.driver and net not in (CONST0, CONST1):
            raise EcoError(f"patched netlist: net {net} has loads but no driver")
    return netlist, sorted(dropped)


def scan_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def proof_points(hashes, scan_data):
    """Endpoint nodes of a netlist (the next state and other data pins of every register, the inputs of
    macros and partitions, the output ports, leaving out those that carry scan data alone), and each
    register's clock and reset and each macro's cell"""
    hasher = hashes.hasher
    netlist = hashes.netlist
    masters = hasher.masters
    found = {}
    cells = {}
    for name, (master_name, connections) in netlist.instances.items():
        master = masters[master_name]
        if master.kind in ("comb", "tie"):
            continue
        if master.kind not in ("ff", "gate", "macro"):
            raise EcoError(f"{netlist.path}: {name} is a {master.kind} cell ({master_name}), which is not supported")
        label = hashes.rename.get(name, name)
        pins = master.inputs if master.kind == "macro" else sorted(master.data_pins)
        missing = [pin for pin in pins if pin not in connections]
        if missing:
            raise EcoError(f"{netlist.path}: {name} leaves {', '.join(missing)} open")

        # A scan flop's next state with its scan enable held is the plain flop's D
        if master.kind == "ff" and master.next_state is not None:
            state_pins = function_variables(master.next_state)
            nodes = {pin: hashes(connections[pin]) for pin in state_pins}
            node = hasher.simplify(master.next_state, nodes)
            if node is None:
                raise EcoError(f"{netlist.path}: the next state of {name} matches no library cell")
            found[("next", label)] = node
            pins = [pin for pin in pins if pin not in state_pins]
        for pin in pins:
            if master.kind == "macro" and scan_base(pin) in scan_data:
                continue
            found[("pin", label, pin)] = hashes(connections[pin])
        if master.kind == "macro":
            cells[(label, "cell")] = master_name
        elif master.kind == "ff":
            cells[(label, "reset")] = master.controls
        if master.kind in ("ff", "gate"):
            for pin in sorted(master.clock_pins):
                source = clock_polarity(netlist, masters, connections[pin])
                if source[0] == "reg":
                    source = ("reg", hashes.rename.get(source[1], source[1]), *source[2:])
                cells[(label, pin)] = source
    for bit, direction in netlist.port_bits.items():
        if direction == "output" and scan_base(bit) not in scan_data:
            found[("port", bit)] = hashes(bit)
    return found, cells


def check_patched(hasher, prover, patched_hash, new_hash, scan_data=()):
    """Endpoints of the patched netlist against the new one: equal in structure, or proved equal"""
    patched_points, patched_cells = proof_points(patched_hash, scan_data)
    new_points, new_cells = proof_points(new_hash, scan_data)
    if set(patched_points) != set(new_points):
        missing = sorted(set(new_points) - set(patched_points))[:4]
        extra = sorted(set(patched_points) - set(new_points))[:4]
        raise EcoError(f"the patched netlist's endpoints differ from the new one's: missing {missing}, extra {extra}")
    for key in sorted(set(patched_cells) | set(new_cells)):
        if patched_cells.get(key) != new_cells.get(key):
            raise EcoError(f"the patched netlist differs from the new one at {key[0]}/{key[1]}: "
                           f"{patched_cells.get(key)} against {new_cells.get(key)}")
    pairs = []
    for key in sorted(patched_points):
        first = patched_points[key]
        second = new_points[key]
        if first == second:
            continue
        if hasher.signature(first) != hasher.signature(second):
            raise EcoError(f"the patched netlist differs from the new one at {key} in simulation")
        pairs.append((key, first, second))
    results = prover.prove([("eq", first, second) for _, first, second in pairs])
    for (key, _, _), result in zip(pairs, results):
        if not result:
            raise EcoError(f"the patched netlist is not proved equal to the new one at {key}")
    return len(patched_points), len(pairs)


def added_register_name(name):
    return "eco_" + re.sub(r"\$.*$", "", name).replace("[", "_").replace("]", "")


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, masters, path, header):
    port_names = {name for name, _, _, _ in netlist.ports}

    def reference(net):
        if net in (CONST0, CONST1):
            return net
        match = re.match(r"(.*)\[(\d+)\]$", net)
        if match and match.group(1) in port_names and match.group(1) in netlist.vectors:
            return f"{verilog_name(match.group(1))}[{match.group(2)}]"
        return verilog_name(net)

    lines = [f"/* {header} */"]
    lines.append(f"module {netlist.top}(" + ", ".join(verilog_name(name) for name, _, _, _ in netlist.ports) + ");")
    for name, direction, msb, lsb in netlist.ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {direction}{width} {verilog_name(name)};")
    wires = set()
    for _, connections in netlist.instances.values():
        wires.update(connections.values())
    for left, right in netlist.assigns:
        wires.update((left, right))
    wires -= set(netlist.port_bits) | {CONST0, CONST1}
    for net in sorted(wires):
        lines.append(f"  wire {verilog_name(net)};")
    for name, (master_name, connections) in netlist.instances.items():
        master = masters[master_name]
        groups = []
        seen = set()
        for pin in connections:
            base = re.sub(r"\[\d+\]$", "", pin) if re.sub(r"\[\d+\]$", "", pin) in master.buses else pin
            if base in seen:
                continue
            seen.add(base)
            if base in master.buses:
                msb, lsb = master.buses[base]
                step = -1 if msb >= lsb else 1
                bits = []
                for index in range(msb, lsb + step, step):
                    net = connections.get(f"{base}[{index}]")
                    if net is None:
                        raise EcoError(f"patched netlist: {name} leaves {base}[{index}] open")
                    bits.append(reference(net))
                groups.append(f".{base}({{ {', '.join(bits)} }})")
            else:
                groups.append(f".{pin}({reference(connections[pin])})")
        lines.append(f"  {master_name} {verilog_name(name)} (")
        lines.append(",\n".join("    " + group for group in groups))
        lines.append("  );")
    for left, right in netlist.assigns:
        lines.append(f"  assign {reference(left)} = {reference(right)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def held_constants(arguments, netlist):
    constants = {}
    for item in arguments.constant:
        match = re.fullmatch(r"([^=]+)=([01])", item)
        if not match:
            raise EcoError(f"--constant {item} is not PORT=0 or PORT=1")
        if netlist.port_bits.get(match.group(1)) != "input":
            raise EcoError(f"--constant {item}: {match.group(1)} is not an input port of {netlist.path}")
        constants[match.group(1)] = int(match.group(2))
    return constants


def apply_only(arguments):
    masters = load_masters(arguments)
    old = read_netlist(arguments.apply_to, masters, arguments.top)
    changes = read_changes(arguments.changes)
    patched, dropped = apply_changes(old, changes, masters)
    write_verilog(patched, masters, arguments.write,
                  f"Patched by scripts/eco_diff.py: {arguments.apply_to} with {arguments.changes}")
    print(f"eco_diff.py: {len(changes['cells'])} cells added, {len(changes['endpoints'])} endpoints re-driven, "
          f"{len(changes['removed'])} registers removed, {len(dropped)} dead cells dropped "
          f"({' '.join(dropped[:20]) + (' ...' if len(dropped) > 20 else '')}); {arguments.write}")
    if not arguments.against:
        return

    # Comparison with the netlist that the change was derived for
    new = read_netlist(arguments.against, masters, arguments.top)
    families = {masters[master_name].family_name for netlist in (patched, new)
                for master_name, _ in netlist.instances.values()}
    hasher = Hasher(masters, families)
    added = {added_register_name(name): name for name in registers(new, masters) - registers(old, masters)}
    unknown = sorted(set(changes["added"]) - set(added))
    if unknown:
        raise EcoError(f"added registers {unknown} match no register of {arguments.against}")
    rename = {name: added[name] for name in changes["added"]}
    constants = held_constants(arguments, patched)
    prover = Prover(hasher, arguments.solver_timeout)
    try:
        compared, proved = check_patched(hasher, prover, hasher.hashes(patched, rename, constants, fold=True),
                                         hasher.hashes(new, {}, constants, fold=True), set(arguments.scan_data))
    except EcoError:
        Path(arguments.write).replace(arguments.write + ".unproved")
        raise
    finally:
        prover.close()
    print(f"eco_diff.py: {arguments.write} equals {arguments.against} at all {compared} endpoints "
          f"({proved} of them proved by the SAT solver, the rest equal in structure)")


# Report

def write_report(arguments, context, changed, restructured, only_new, only_old, patch,
                 redriven, removed_registers, dropped, checked, plans, model_count):
    lines = [f"ECO netlist changes: {arguments.old} to {arguments.new}, routed {arguments.routed} "
             f"and {arguments.defin}", ""]

    def point_name(key):
        return f"{key[1]}/{key[2]}" if key[0] == "pin" else f"port {key[1]}"

    compared = context.same_structure + len(changed) + len(restructured)
    lines.append(f"Endpoints in both netlists: {compared}; same structure {context.same_structure}, "
                 f"restructured with the same function {len(restructured)}, changed {len(changed)}")
    lines.append("")
    lines.append(f"Changed endpoints ({len(changed)})")
    for key, _, _, reason in changed:
        lines.append(f"  {point_name(key)}: {reason}")
    lines.append("")
    lines.append("Patch of each changed endpoint, in the order built (cells counted when first built)")
    for key, cost, description in plans:
        lines.append(f"  {point_name(key)}: {cost} cells, {description}")
    lines.append("")
    lines.append(f"Restructured endpoints, left as they are ({len(restructured)}), by register group")
    groups = defaultdict(int)
    for key, _, _, _ in restructured:
        groups[re.sub(r"\[\d+\]", "[*]", re.sub(r"\$[^/]*", "", point_name(key)))] += 1
    for group, count in sorted(groups.items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"  {count:5d}  {group}")
    lines.append("")
    lines.append("Restructured endpoints, one by one")
    for key, _, _, reason in restructured:
        lines.append(f"  {point_name(key)}: {reason}")
    lines.append("")
    lines.append(f"Endpoints only in the new netlist ({len(only_new)})")
    for key in only_new:
        lines.append(f"  {point_name(key)}")
    lines.append(f"Endpoints only in the old netlist ({len(only_old)})")
    for key in only_old:
        lines.append(f"  {point_name(key)}")
    lines.append("")
    lines.append(f"Registers added ({len(context.added_registers)})")
    for name in context.added_registers:
        lines.append(f"  {patch.register_names[name]}  ({name})")
    lines.append(f"Registers removed ({len(removed_registers)})")
    for name in removed_registers:
        lines.append(f"  {name}")
    lines.append("")
    by_master = defaultdict(int)
    for _, master_name, _, _ in patch.cells:
        by_master[master_name] += 1
    lines.append(f"Cells added ({len(patch.cells)})")
    for master_name in sorted(by_master):
        lines.append(f"  {by_master[master_name]:4d}  {master_name}")
    lines.append("")
    lines.append("Added cells and what they copy")
    for eco_name, master_name, pins, source in patch.cells:
        lines.append(f"  {eco_name:28s} {master_name:18s} {source}")
    lines.append("")
    lines.append(f"Routed nets and leaves reused ({len(patch.reused)})")
    for name, (new_net, how) in sorted(patch.reused.items()):
        lines.append(f"  {name}  ({how} as {new_net} of the new netlist)")
    lines.append("")
    lines.append(f"Reusable connections of the routed design: {len(context.reusable)}; passed over: " +
                 (", ".join(f"{count} {why}" for why, count in sorted(context.rejected.items())) or "none"))
    lines.append("Reused nets against the routed netlist: " +
                 ", ".join(f"{context.reuse_checks[why]} {why}" for why in REUSE_CHECKS))
    for name, other in sorted(context.complements.items()):
        lines.append(f"  {name} carries the complement of its namesake in the routed netlist; " +
                     (f"{other} is used instead" if other else "used through an inverter where needed"))
    lines.append(f"Functional matches: {context.function_claims} tried, {len(context.functional)} equal, "
                 f"{len(context.inverted)} inverted, {context.undecided} undecided; "
                 f"{model_count} SAT models added to {BASE_BITS} random values")
    lines.append(f"SAT queries: {context.prover.queries} in {context.prover.seconds:.1f} s")
    lines.append(f"Cells planned {context.remap[0]}, after covering with library cells {context.remap[1]}")
    lines.append("")
    lines.append(f"Routed cells that become dead ({len(dropped)})")
    for name in dropped:
        lines.append(f"  {name}  {context.routed_netlist.instances[name][0]}")
    lines.append("")
    lines.append(f"Endpoints re-driven: {len(redriven)}")
    lines.append(f"Patched routed netlist against the new one: {checked[0]} endpoints, {checked[1]} of them "
                 f"proved by the SAT solver, the rest equal in structure")
    lines.append(f"Run time {context.seconds:.1f} s")
    Path(arguments.report).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="tieq_top")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--partition", default="tieq_part")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--old", help="synthesized netlist of the routed release")
    parser.add_argument("--new", help="synthesized netlist after the change")
    parser.add_argument("--def", dest="defin", help="routed DEF of the release")
    parser.add_argument("--routed", help="routed netlist of the release, whose functions decide the reuse of its nets")
    parser.add_argument("--output", help="change file to write (Tcl)")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--apply-to", help="netlist to patch with --changes")
    parser.add_argument("--changes", help="change file to apply")
    parser.add_argument("--write", help="patched netlist to write")
    parser.add_argument("--against", help="netlist that the patched one must equal at every endpoint")
    parser.add_argument("--constant", action="append", default=[],
                        help="input port held at a value in the routed netlist and its proofs, as PORT=0")
    parser.add_argument("--scan-data", action="append", default=[],
                        help="output port or partition pin that carries scan data alone, left out of the proof")
    parser.add_argument("--solver-timeout", type=float, default=60.0, help="seconds for one SAT query")
    parser.add_argument("--examples", type=int, default=32, help="SAT models kept for each changed endpoint")
    parser.add_argument("--candidates", type=int, default=12, help="conditions tried for each changed endpoint")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    try:
        if arguments.apply_to:
            if not (arguments.changes and arguments.write):
                parser.error("--apply-to needs --changes and --write")
            apply_only(arguments)
        else:
            if not all((arguments.old, arguments.new, arguments.defin, arguments.routed, arguments.output,
                        arguments.report)):
                parser.error("--old, --new, --def, --routed, --output and --report are needed")
            derive(arguments)
    except EcoError as error:
        print(f"eco_diff.py: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
