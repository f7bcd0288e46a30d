#!/usr/bin/env python3
"""Functional ECO: difference of a patched synthesis against a routed netlist, by simulation signatures"""

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys
import time
from collections import Counter, defaultdict

CONST0 = "1'b0"
CONST1 = "1'b1"


# Liberty

class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}            # pin or bus bit -> direction
        self.functions = {}       # output pin -> Liberty expression
        self.buses = {}           # bus name -> bits, most significant first
        self.state = None         # (variable, inverted variable)
        self.next_state = None
        self.clocked_on = None
        self.clock_pins = set()
        self.gate_enable = []     # clock gate enable and test pins
        self.gate_output = None
        self.latch = False
        self.macro = False
        self.kind = None
        self.compiled = {}
        self.truth = None
        self.area = 0.0

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def evaluators(self, mask):
        key = ("logic", mask.bit_length())
        if key not in self.compiled:
            self.compiled[key] = {output: compile_expression(self.functions[output], mask)
                                  for output in self.outputs() if output in self.functions}
        return self.compiled[key]

    def compiled_output(self, output, mask):
        key = ("state", output, mask.bit_length())
        if key not in self.compiled:
            self.compiled[key] = compile_expression(self.functions.get(output, self.state[0]), mask)
        return self.compiled[key]

    def compiled_next_state(self, mask):
        key = ("next", mask.bit_length())
        if key not in self.compiled:
            self.compiled[key] = compile_expression(self.next_state, mask)
        return self.compiled[key]


def read_liberty(path, cells, macro=False):
    opener = gzip.open if path.endswith(".gz") else open
    group_line = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
    attribute_line = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    types = {}
    stack = []
    cell = None
    with opener(path, "rt") as source:
        for line in source:
            opens = line.count("{")
            closes = line.count("}")
            group = group_line.match(line) if opens else None
            if group:
                opens -= 1
                kind, name = group.group(1), group.group(2).strip().strip('"').strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = LibertyCell(name)
                    cell.macro = macro
                    if name in cells:
                        cell = None
                    else:
                        cells[name] = cell
                elif kind == "type":
                    types[name] = {}
                elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                    variables = [part.strip() for part in name.split(",")]
                    cell.state = (variables[0], variables[1])
                    cell.latch = kind == "latch"
                elif kind == "bus" and cell is not None and len(stack) == 3:
                    cell.buses[name] = None
            else:
                attribute = attribute_line.match(line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    top = stack[-1]
                    if top[0] == "type" and key in ("bit_from", "bit_to"):
                        types[top[1]][key] = int(value)
                    elif cell is not None:
                        apply_attribute(cell, stack, key, value, types)
            for _ in range(opens):
                stack.append(("", ""))
            for _ in range(closes):
                if not stack:
                    break
                stack.pop()
                if len(stack) == 1:
                    cell = None
    return cells


def apply_attribute(cell, stack, key, value, types):
    kinds = [kind for kind, _ in stack]
    top_kind, top_name = stack[-1]
    if top_kind == "cell" and key == "clock_gating_integrated_cell":
        cell.kind = "gate"
        return
    if top_kind == "cell" and key == "area":
        cell.area = float(value)
        return
    if top_kind in ("ff", "latch"):
        if key in ("next_state", "data_in"):
            cell.next_state = value
        elif key in ("clocked_on", "enable"):
            cell.clocked_on = value
        return
    if top_kind == "bus" and len(stack) == 3:
        if key == "bus_type":
            bounds = types.get(value, {})
            start, end = bounds.get("bit_from", 0), bounds.get("bit_to", 0)
            step = -1 if start >= end else 1
            cell.buses[top_name] = [f"{top_name}[{index}]" for index in range(start, end + step, step)]
        elif key == "direction":
            cell.pins[top_name] = value
        return
    if top_kind != "pin" or "cell" not in kinds:
        return
    pin = top_name
    if len(stack) == 4 and stack[2][0] == "bus":
        return
    if key == "direction":
        cell.pins[pin] = value
    elif key == "function":
        cell.functions[pin] = value
    elif key == "state_function":
        cell.gate_output = pin
    elif key == "clock" and value == "true":
        cell.clock_pins.add(pin)
    elif key == "clock_gate_clock_pin" and value == "true":
        cell.clock_pins.add(pin)
    elif key in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
        cell.gate_enable.append(pin)
    elif key == "clock_gate_out_pin" and value == "true":
        cell.gate_output = pin


def finish_cells(cells):
    for cell in cells.values():
        for bus, bits in cell.buses.items():
            direction = cell.pins.pop(bus, "input")
            for bit in bits or [bus]:
                cell.pins[bit] = direction
        cell.pins = {pin: direction for pin, direction in cell.pins.items() if direction in ("input", "output")}
        if cell.kind == "gate":
            continue
        if cell.state is not None:
            cell.kind = "latch" if cell.latch else "flop"
        elif cell.macro:
            cell.kind = "macro"
        elif not cell.pins:
            cell.kind = "physical"
        elif all(pin in cell.functions for pin in cell.outputs()):
            cell.kind = "logic"
        else:
            cell.kind = "macro"


def load_libraries(patterns):
    cells = {}
    paths = []
    for pattern in patterns:
        paths.extend(sorted(glob.glob(pattern)))
    if not paths:
        sys.exit(f"eco_diff: no Liberty file matches {patterns}")
    for path in paths:
        is_macro = "asap7sc7p5t" not in os.path.basename(path)
        read_liberty(path, cells, macro=is_macro)
    finish_cells(cells)
    return cells, paths


# Liberty expressions to Python

def expression_tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)


def to_python(text, names):
    tokens = expression_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_binary(symbols, operator, operand):
        left = operand()
        while peek() in symbols:
            take()
            left = f"({left} {operator} {operand()})"
        return left

    def parse_or():
        return parse_binary(("+", "|"), "|", parse_xor)

    def parse_xor():
        return parse_binary(("^",), "^", parse_and)

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            take()
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in names:
            names.append(token)
        return f"v{names.index(token)}"

    result = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read Liberty expression {text!r}")
    return result


def compile_expression(text, mask):
    names = []
    body = to_python(text, names)
    arguments = ", ".join(f"v{index}" for index in range(len(names)))
    function = eval(f"lambda {arguments}{', ' if arguments else ''}M=MASK: {body}", {"MASK": mask})
    return names, function


# structural Verilog

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|([()\[\]{}.,;:=#])"
)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}           # port bit -> direction
        self.instances = {}       # name -> (master, {pin bit: net})
        self.alias = {}
        self.ranges = {}
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        # Fill and tap cells have no connections and make up most of a routed netlist.
        text = re.sub(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*$", "", text, flags=re.M)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, based, number, symbol = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", word))
            elif based is not None:
                tokens.append(("const", based))
            elif number is not None:
                tokens.append(("num", int(number)))
            else:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", None)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise ValueError(f"{self.path}: expected {expected!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def parse(self):
        while self.peek()[0] != "eof":
            kind, value = self.peek()
            if value == "module":
                self.skip_statement()
            elif value == "endmodule":
                self.take()
            elif value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "id":
                self.instance()
            else:
                raise ValueError(f"{self.path}: unexpected {value!r}")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.take()[1]
        self.take(":")
        low = self.take()[1]
        self.take("]")
        return high, low

    def declaration(self):
        direction = self.take()[1]
        bounds = self.read_range()
        names = []
        while True:
            names.append(self.take()[1])
            if self.take()[1] == ";":
                break
        for name in names:
            if bounds is not None:
                self.ranges[name] = bounds
            if direction in ("input", "output", "inout"):
                bits = self.expand(name)
                for bit in bits:
                    self.ports[bit] = direction

    def expand(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in self.ranges:
            return self.expand(name, self.ranges[name])
        return [name]

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "num":
            self.take()
            return [CONST1 if value & (1 << index) else CONST0 for index in reversed(range(32))]
        self.take()
        if self.peek()[1] == "[":
            self.take()
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take()
                low = self.take()[1]
                self.take("]")
                return self.expand(value, (high, low))
            self.take("]")
            return [f"{value}[{high}]"]
        return self.expand(value)

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            right = ([CONST0] * len(left) + right)[-len(left):]
        for target, source in zip(left, right):
            self.alias[target] = source

    def instance(self):
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take()
            depth = 0
            while True:
                symbol = self.take()[1]
                if symbol == "(":
                    depth += 1
                elif symbol == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        self.instances[name] = (master, connections)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 1000:
            net = self.alias[net]
            seen += 1
        return net


def constant_bits(text):
    size, _, digits = text.partition("'")
    base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
    digits = digits.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
    value = int(re.sub(r"[xXzZ?]", "0", digits), radix)
    return [CONST1 if value & (1 << index) else CONST0 for index in reversed(range(width))]


# Circuit: netlist bound to Liberty cells

class Circuit:
    def __init__(self, netlist, cells, register_suffix):
        self.netlist = netlist
        self.cells = cells
        self.instances = {}       # name -> (cell, {pin: net})
        self.driver = {}          # net -> (instance, pin) or ("port", bit) or ("const", value)
        self.loads = defaultdict(list)
        self.unknown_masters = Counter()
        self.register_key = {}
        suffix = re.compile(register_suffix) if register_suffix else None

        for bit, direction in netlist.ports.items():
            net = netlist.resolve(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
        self.driver[CONST0] = ("const", 0)
        self.driver[CONST1] = ("const", 1)

        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                self.unknown_masters[master] += 1
                continue
            if cell.kind == "physical":
                continue
            pins = {}
            for pin, bits in connections.items():
                if pin in cell.buses and cell.buses[pin]:
                    names = cell.buses[pin]
                    if len(bits) != len(names):
                        raise ValueError(f"{name}.{pin}: {len(bits)} bits for a bus of {len(names)}")
                    for bit_name, net in zip(names, bits):
                        pins[bit_name] = netlist.resolve(net)
                elif len(bits) == 1:
                    pins[pin] = netlist.resolve(bits[0])
                elif len(bits) > 1:
                    raise ValueError(f"{name}.{pin}: {len(bits)} bits on a scalar pin")
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                direction = cell.pins.get(pin)
                if direction == "output":
                    if net in self.driver and self.driver[net][0] != "const":
                        raise ValueError(f"{net} has several drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            if cell.kind in ("flop", "latch"):
                self.register_key[name] = suffix.sub("", name) if suffix else name

        self.output_nets = {}
        for bit, direction in netlist.ports.items():
            if direction == "output":
                net = netlist.resolve(bit)
                self.output_nets[bit] = net
                self.loads[net].append(("port", bit))
        self.order = self.topological_order()

    def topological_order(self):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell.kind != "logic":
                continue
            count = 0
            for pin in cell.inputs():
                net = pins.get(pin)
                if net is None:
                    continue
                source = self.driver.get(net)
                if source is not None and source[0] not in ("port", "const"):
                    if self.instances[source[0]][0].kind == "logic":
                        count += 1
                        users[source[0]].append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        self.loop_cells = [name for name, count in waiting.items() if count > 0]
        return order + sorted(self.loop_cells)

    def program(self, mask):
        """Cells in evaluation order as (output net, function, input nets)"""
        width = mask.bit_length()
        if getattr(self, "programs", None) is None:
            self.programs = {}
        if width not in self.programs:
            steps = []
            for name in self.order:
                cell, pins = self.instances[name]
                for output, (arguments, function) in cell.evaluators(mask).items():
                    net = pins.get(output)
                    if net is not None:
                        steps.append((net, function, tuple(pins.get(pin) for pin in arguments)))
            self.programs[width] = steps
        return self.programs[width]

    def clock_source(self, net, limit=256):
        """Port or clock gate that a clock net comes from through buffers and inverters, and its sense"""
        inverted = False
        for _ in range(limit):
            source = self.driver.get(net)
            if source is None:
                return ("undriven", inverted)
            if source[0] in ("port", "const"):
                return (f"{source[0]} {source[1]}", inverted)
            cell, pins = self.instances[source[0]]
            if cell.kind != "logic" or len(cell.inputs()) != 1:
                return (f"{cell.kind} {source[0]}", inverted)
            if not is_buffer(cell):
                inverted = not inverted
            net = pins.get(cell.inputs()[0])
        return ("loop", inverted)

    def clock_sources(self):
        """Clock pin of each register, clock gate and macro -> its source"""
        result = {}
        for name, (cell, pins) in self.instances.items():
            if cell.kind in ("flop", "latch"):
                key = f"register {self.register_key[name]}"
                clock_pins = [cell.clocked_on] if cell.clocked_on in pins else []
            elif cell.kind in ("gate", "macro"):
                key = f"{'clock gate' if cell.kind == 'gate' else 'macro'} {name}"
                clock_pins = sorted(pin for pin in cell.clock_pins if pin in pins)
            else:
                continue
            for pin in clock_pins:
                result[f"{key}/{pin}"] = self.clock_source(pins[pin])
        return result

    def root(self, net, limit=64):
        """The net ahead of any chain of buffers that drives this one"""
        for _ in range(limit):
            source = self.driver.get(net)
            if source is None or source[0] in ("port", "const"):
                return net
            cell, pins = self.instances[source[0]]
            if not is_buffer(cell):
                return net
            net = pins.get(cell.inputs()[0])
            if net is None:
                return None
        return net


def is_buffer(cell):
    if cell.kind != "logic" or len(cell.outputs()) != 1 or len(cell.inputs()) != 1:
        return False
    return cell.functions[cell.outputs()[0]].strip() == cell.inputs()[0]


def truth_table(cell):
    if cell.truth is None:
        inputs = sorted(cell.inputs())
        table = []
        for output in sorted(cell.outputs()):
            names = []
            body = to_python(cell.functions[output], names)
            function = eval(f"lambda {', '.join(f'v{i}' for i in range(len(names)))}{', ' if names else ''}M=1: {body}")
            bits = 0
            for row in range(1 << len(inputs)):
                values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
                if function(*[values.get(name, 0) for name in names]):
                    bits |= 1 << row
            table.append((output, bits))
        cell.truth = (tuple(inputs), tuple(table))
    return cell.truth


# patterns

class Patterns:
    """Random values of the cut points for one round of simulation.

    The patterns come in eight equal regions. The first is uniform. The next four follow a
    per-pattern base value with rare flips (one in 4, 8, 32 and 128), so that wide ANDs and
    compares of one register against another come out true. In the last three each word (a
    register, port or macro bus) takes, per pattern, zero, all ones, a value below 4 or a uniform
    value, so that counters meet the small constants that they are compared with."""

    FLIP_DEPTHS = (2, 3, 5, 7)
    WORD = re.compile(r"^(.*)\[(\d+)\]$")

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.region = width // 8
        self.uniform_region = (1 << self.region) - 1
        self.word_region = self.mask ^ ((1 << (5 * self.region)) - 1)
        self.base = self.generator("base").getrandbits(width)
        self.words = {}

    def generator(self, key):
        digest = hashlib.sha256(f"{self.seed}:{key}".encode()).digest()
        return random.Random(int.from_bytes(digest[:16], "big"))

    def word_modes(self, word):
        if word not in self.words:
            generator = self.generator(f"word:{word}")
            first = generator.getrandbits(self.width)
            second = generator.getrandbits(self.width)
            self.words[word] = (first & ~second & self.mask, ~first & second & self.mask, first & second)
        return self.words[word]

    def value(self, key):
        generator = self.generator(key)
        uniform = generator.getrandbits(self.width)
        value = uniform & self.uniform_region
        region_mask = (1 << self.region) - 1
        for index, depth in enumerate(self.FLIP_DEPTHS):
            flips = region_mask
            for _ in range(depth):
                flips &= generator.getrandbits(self.region)
            shift = self.region * (index + 1)
            value |= (((self.base >> shift) & region_mask) ^ flips) << shift
        match = self.WORD.match(key)
        word, index = (match.group(1), int(match.group(2))) if match else (key, 0)
        ones, small, random_word = self.word_modes(word)
        word_value = ones | (uniform & random_word)
        if index < 2:
            word_value |= uniform & small
        return value | (word_value & self.word_region)


class Signatures:
    """Per net, a hash of its values over every round, the same of its complement, and its count of ones"""

    def __init__(self):
        self.key = {}
        self.inverse = {}
        self.ones = Counter()
        self.width = 0

    def fold(self, values, mask):
        key, inverse, ones = self.key, self.inverse, self.ones
        for net, value in values.items():
            key[net] = hash((key.get(net, 0), value))
            inverse[net] = hash((inverse.get(net, 0), value ^ mask))
            ones[net] += value.bit_count()
        self.width += mask.bit_length()

    def weak(self, net, limit):
        ones = self.ones.get(net, 0)
        return min(ones, self.width - ones) < limit


# simulation

def simulate(circuit, patterns, state_keys, held, gate_keys):
    mask = patterns.mask
    values = {CONST0: 0, CONST1: mask}
    for net, source in circuit.driver.items():
        if source[0] == "port":
            bit = source[1]
            values[net] = held[bit] * mask if bit in held else patterns.value(f"port:{bit}")

    for name, (cell, pins) in circuit.instances.items():
        if cell.kind in ("flop", "latch"):
            state = state_keys[name]
            state_value = state if isinstance(state, int) else patterns.value(state)
            variables = {cell.state[0]: state_value, cell.state[1]: state_value ^ mask}
            for output in cell.outputs():
                net = pins.get(output)
                if net is None:
                    continue
                names, function = cell.compiled_output(output, mask)
                values[net] = function(*[variables.get(variable, 0) for variable in names])
        elif cell.kind == "macro":
            for output in cell.outputs():
                net = pins.get(output)
                if net is not None:
                    values[net] = patterns.value(f"macro:{name}/{output}")
        elif cell.kind == "gate":
            net = pins.get(cell.gate_output)
            if net is not None:
                values[net] = patterns.value(gate_keys.get(name, f"clock:{name}"))

    get = values.get
    for net, function, inputs in circuit.program(mask):
        values[net] = function(*[get(item, 0) for item in inputs])
    return values


def next_state_value(circuit, name, values, mask):
    cell, pins = circuit.instances[name]
    names, function = cell.compiled_next_state(mask)
    return function(*[values.get(pins.get(pin), 0) for pin in names])


def gate_enable_value(circuit, name, values):
    cell, pins = circuit.instances[name]
    result = 0
    for pin in cell.gate_enable:
        result |= values.get(pins.get(pin), 0)
    return result


# endpoints

def endpoints(circuit, skip_outputs):
    """Endpoint key -> (kind, instance or None, [(instance or None, pin or port, net)])"""
    result = {}
    for name, (cell, pins) in circuit.instances.items():
        if cell.kind == "flop":
            names = expression_names(cell.next_state)
            data = [(name, pin, pins.get(pin)) for pin in names if pin in pins and pin != cell.clocked_on]
            result[f"register {circuit.register_key[name]}"] = ("register", name, data)
        elif cell.kind == "gate":
            data = [(name, pin, pins.get(pin)) for pin in cell.gate_enable]
            result[f"clock gate {name}"] = ("gate", name, data)
        elif cell.kind == "macro":
            for pin in cell.inputs():
                if pin in cell.clock_pins or pin not in pins:
                    continue
                result[f"macro {name}/{pin}"] = ("net", name, [(name, pin, pins[pin])])
    for bit, net in circuit.output_nets.items():
        if any(fnmatch.fnmatchcase(bit, pattern) for pattern in skip_outputs):
            continue
        result[f"output {bit}"] = ("net", None, [(None, bit, net)])
    return result


def expression_names(text):
    names = []
    to_python(text, names)
    return names


def endpoint_values(circuit, ends, values, mask):
    result = {}
    for key, (kind, name, data) in ends.items():
        if kind == "register":
            result[key] = next_state_value(circuit, name, values, mask)
        elif kind == "gate":
            result[key] = gate_enable_value(circuit, name, values)
        else:
            result[key] = values.get(data[0][2], 0)
    return result


# register pairing

def pair_registers(database, patched, patterns, held, log):
    """Pairs registers by name, then the rest by the functions of their data inputs"""
    database_keys = {}
    for name, key in database.register_key.items():
        database_keys.setdefault(key, []).append(name)
    patched_keys = {}
    for name, key in patched.register_key.items():
        patched_keys.setdefault(key, []).append(name)

    database_state, patched_state = {}, {}
    paired = 0
    for key in set(database_keys) & set(patched_keys):
        if len(database_keys[key]) == 1 and len(patched_keys[key]) == 1:
            database_state[database_keys[key][0]] = f"register:{key}"
            patched_state[patched_keys[key][0]] = f"register:{key}"
            paired += 1
    database_rest = sorted(name for name in database.register_key if name not in database_state)
    patched_rest = sorted(name for name in patched.register_key if name not in patched_state)
    log(f"registers paired by name: {paired}; left {len(database_rest)} in the database, {len(patched_rest)} in the patched netlist")

    renamed = []
    if database_rest and patched_rest:
        # Colour refinement: registers of one colour share a random state, and a colour splits
        # by the signature of each register's next state until the pairs are unique.
        colour = {("database", name): 0 for name in database_rest}
        colour.update({("patched", name): 0 for name in patched_rest})
        for _ in range(8):
            for name in database_rest:
                database_state[name] = f"colour:{colour[('database', name)]}"
            for name in patched_rest:
                patched_state[name] = f"colour:{colour[('patched', name)]}"
            database_values = simulate(database, patterns, database_state, held, {})
            patched_values = simulate(patched, patterns, patched_state, held, {})
            fresh = {}
            for side, circuit, names, values in (("database", database, database_rest, database_values),
                                                 ("patched", patched, patched_rest, patched_values)):
                for name in names:
                    signature = next_state_value(circuit, name, values, patterns.mask)
                    digest = hashlib.sha1(f"{colour[(side, name)]}:{signature:x}".encode()).hexdigest()[:16]
                    fresh[(side, name)] = digest
            classes = len(set(fresh.values()))
            unchanged = classes == len(set(colour.values()))
            colour = fresh
            if unchanged:
                break
        groups = defaultdict(lambda: ([], []))
        for (side, name), value in colour.items():
            groups[value][0 if side == "database" else 1].append(name)
        for value, (in_database, in_patched) in groups.items():
            if len(in_database) == 1 and len(in_patched) == 1:
                renamed.append((in_database[0], in_patched[0]))
        for database_name, patched_name in renamed:
            key = f"register:{database_name}"
            database_state[database_name] = key
            patched_state[patched_name] = key
            patched.register_key[patched_name] = database.register_key[database_name]
        log(f"registers paired by function: {len(renamed)}")

    for name in database.register_key:
        if database_state.get(name, "").startswith("colour:") or name not in database_state:
            database_state[name] = f"database register:{name}"
    for name in patched.register_key:
        if patched_state.get(name, "").startswith("colour:") or name not in patched_state:
            patched_state[name] = f"patched register:{name}"
    return database_state, patched_state, renamed


# frontier

class Frontier:
    def __init__(self, database, patched, database_signatures, patched_signatures, weak, prefix, inverter):
        self.database = database
        self.patched = patched
        self.database_signatures = database_signatures
        self.patched_signatures = patched_signatures
        self.weak = weak
        self.prefix = prefix
        self.inverter = inverter
        self.by_signature = defaultdict(list)
        for net, value in database_signatures.key.items():
            if net in (CONST0, CONST1):
                continue
            source = database.driver.get(net)
            if source is None or source[0] == "const":
                continue
            if source[0] != "port":
                kind = database.instances[source[0]][0].kind
                if kind == "gate":
                    continue
            self.by_signature[value].append(net)
        self.memo = {}
        self.tried = {}
        self.serial = {}
        self.database_nets = set(database.driver) | set(database.loads)
        self.forced = set()
        self.inverter_nets = set()
        self.new_cells = {}
        self.new_nets = []
        self.cell_of_instance = {}
        self.ambiguous = []
        self.resolved_by_structure = 0
        self.resolved_by_name = 0
        self.weak_matches = 0
        self.weak_copied = 0
        self.inverted = 0
        self.errors = []

    def patched_key(self, net):
        return self.patched_signatures.key.get(net, "undriven")

    def database_key(self, net):
        return self.database_signatures.key.get(net, "undriven")

    def cut_key(self, circuit, net, state_keys):
        source = circuit.driver.get(net)
        if source is None:
            return None
        if source[0] == "port":
            return ("port", source[1])
        if source[0] == "const":
            return ("const", source[1])
        cell, _ = circuit.instances[source[0]]
        if cell.kind in ("flop", "latch"):
            return ("register", state_keys[source[0]], source[1])
        if cell.kind == "macro":
            return ("macro", source[0], source[1])
        if cell.kind == "gate":
            return ("gate", source[0])
        return None

    def same_structure(self, patched_net, database_net, depth):
        """Same cell function on both sides (buffers skipped), inputs matched in turn"""
        patched_net = self.patched.root(patched_net)
        database_net = self.database.root(database_net)
        if patched_net is None or database_net is None:
            return False
        patched_cut = self.cut_key(self.patched, patched_net, self.patched_state)
        database_cut = self.cut_key(self.database, database_net, self.database_state)
        if patched_cut is not None or database_cut is not None:
            return patched_cut == database_cut
        patched_source = self.patched.driver[patched_net]
        database_source = self.database.driver[database_net]
        patched_cell, patched_pins = self.patched.instances[patched_source[0]]
        database_cell, database_pins = self.database.instances[database_source[0]]
        if patched_source[1] != database_source[1] or truth_table(patched_cell) != truth_table(database_cell):
            return False
        for pin in patched_cell.inputs():
            left, right = patched_pins.get(pin), database_pins.get(pin)
            if self.patched_key(left) != self.database_key(right):
                return False
            if self.patched_signatures.weak(left, self.weak) and \
                    (depth <= 0 or not self.same_structure(left, right, depth - 1)):
                return False
        return True

    def choose(self, net, candidates):
        """The preferred candidate: same structure, then same name, then not behind a buffer"""
        structural = {candidate: self.same_structure(net, candidate, 1) for candidate in candidates}
        roots = {self.database.root(candidate) for candidate in candidates}
        if len(roots) > 1:
            confirmed_roots = {self.database.root(candidate) for candidate, ok in structural.items() if ok}
            if len(confirmed_roots) == 1:
                self.resolved_by_structure += 1
            elif net in candidates:
                self.resolved_by_name += 1
            else:
                self.ambiguous.append((net, sorted(root or "" for root in roots)))

        def rank(candidate):
            source = self.database.driver.get(candidate)
            buffered = source is not None and source[0] not in ("port", "const") and \
                is_buffer(self.database.instances[source[0]][0])
            return (not structural[candidate], candidate != net, buffered, candidate)

        return min(candidates, key=rank)

    # Numbers already taken in the database (by an earlier round of the same ECO) are skipped.
    def free_name(self, kind, taken):
        while True:
            self.serial[kind] = self.serial.get(kind, 0) + 1
            name = f"{self.prefix}{kind}_{self.serial[kind]}"
            if name not in taken:
                return name

    def new_net(self):
        name = self.free_name("net", self.database_nets)
        self.new_nets.append(name)
        return name

    def new_cell(self, master, pins, origin):
        name = self.free_name("cell", self.database.instances)
        self.new_cells[name] = {"master": master, "pins": pins, "from": origin}
        return name

    def realize(self, net):
        """The database net that carries this patched net, made of new cells where needed"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            found = None if current in self.forced else self.match(current)
            if found is not None:
                self.memo[current] = found
                stack.pop()
                continue
            source = self.patched.driver.get(current)
            if source is None:
                self.errors.append(f"patched net {current} has no driver")
                self.memo[current] = CONST0
                stack.pop()
                continue
            if source[0] == "const":
                # eco_apply.py ties a constant to the database's own tie cell
                self.memo[current] = current
                stack.pop()
                continue
            if source[0] == "port":
                self.errors.append(f"patched net {current} from port {source[1]} has no database match")
                self.memo[current] = CONST0
                stack.pop()
                continue
            cell, pins = self.patched.instances[source[0]]
            if cell.kind != "logic":
                self.errors.append(f"patched net {current} from {cell.kind} {source[0]} has no database match")
                self.memo[current] = CONST0
                stack.pop()
                continue
            inputs = [pins[pin] for pin in cell.inputs() if pin in pins]
            pending = [item for item in inputs if item not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if is_buffer(cell):
                self.memo[current] = self.memo[inputs[0]]
                continue
            instance = self.cell_of_instance.get(source[0])
            if instance is None:
                connections = {pin: self.memo[pins[pin]] for pin in cell.inputs() if pin in pins}
                for output in cell.outputs():
                    if output in pins:
                        connections[output] = self.new_net()
                instance = self.new_cell(cell.name, connections, source[0])
                self.cell_of_instance[source[0]] = instance
                for output in cell.outputs():
                    if output in pins:
                        self.memo[pins[output]] = connections[output]
        return self.memo[net]

    def match(self, net):
        if net not in self.tried:
            self.tried[net] = self.first_match(net)
        return self.tried[net]

    def first_match(self, net):
        candidates = self.by_signature.get(self.patched_key(net))
        weak = self.patched_signatures.weak(net, self.weak)
        if candidates:
            if weak:
                confirmed = [candidate for candidate in candidates if self.same_structure(net, candidate, 8)]
                if confirmed:
                    self.weak_matches += 1
                    return self.choose(net, confirmed)
                self.weak_copied += 1
            else:
                return self.choose(net, candidates)
        if weak:
            return None
        complements = self.by_signature.get(self.patched_signatures.inverse.get(net))
        if complements:
            source = self.choose(net, complements)
            output = self.new_net()
            self.inverter_nets.add(output)
            self.new_cell(self.inverter[0], {self.inverter[1]: source, self.inverter[2]: output}, f"inverse of {net}")
            self.inverted += 1
            return output
        return None


def reconnect(frontier, key, database_end, patched_end, rebuild):
    items = []
    database_data = {pin: (instance, net) for instance, pin, net in database_end[2]}
    for instance, pin, net in patched_end[2]:
        if net is None:
            continue
        if pin not in database_data:
            frontier.errors.append(f"{key}: pin {pin} is missing in the database")
            continue
        database_instance, old_net = database_data[pin]
        if not rebuild and frontier.database_key(old_net) == frontier.patched_key(net):
            continue
        target = frontier.realize(net)
        if target == old_net:
            continue
        item = {"endpoint": key, "net": target, "old_net": old_net}
        if database_instance is None:
            item["port"] = pin
        else:
            item["instance"] = database_instance
            item["pin"] = pin
        items.append(item)
    return items


def downstream(circuit, nets):
    """Nets of the circuit that depend on any of the given nets through logic"""
    result = set(nets)
    for name in circuit.order:
        cell, pins = circuit.instances[name]
        if any(pins.get(pin) in result for pin in cell.inputs()):
            result.update(pins[output] for output in cell.outputs() if output in pins)
    return result


# change list

def removals(database, reconnections, new_cells):
    """Database cells that the change leaves without a load, transitively"""
    load_count = {net: len(loads) for net, loads in database.loads.items()}
    for item in reconnections:
        old = item["old_net"]
        if old is not None:
            load_count[old] = load_count.get(old, 0) - 1
        load_count[item["net"]] = load_count.get(item["net"], 0) + 1
    for cell in new_cells.values():
        library_cell = database.cells.get(cell["master"])
        for pin, net in cell["pins"].items():
            if library_cell is not None and library_cell.pins.get(pin) == "input":
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    removed_set = set()
    work = [item["old_net"] for item in reconnections if item["old_net"] is not None]
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0:
            continue
        source = database.driver.get(net)
        if source is None or source[0] in ("port", "const") or source[0] in removed_set:
            continue
        cell, pins = database.instances[source[0]]
        if cell.kind != "logic":
            continue
        if any(load_count.get(pins.get(output), 0) > 0 for output in cell.outputs() if pins.get(output)):
            continue
        removed.append(source[0])
        removed_set.add(source[0])
        for pin in cell.inputs():
            input_net = pins.get(pin)
            if input_net is not None:
                load_count[input_net] = load_count.get(input_net, 0) - 1
                work.append(input_net)
    return removed


def damage(netlist, path, log):
    with open(path) as source:
        case = json.load(source)
    for name, master in case.get("masters", {}).items():
        old, connections = netlist.instances[name]
        netlist.instances[name] = (master, connections)
        log(f"damage: {name} {old} -> {master}")
    for item in case.get("connections", []):
        master, connections = netlist.instances[item["instance"]]
        connections[item["pin"]] = [item["net"]]
        log(f"damage: {item['instance']}/{item['pin']} -> {item['net']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or glob patterns")
    parser.add_argument("--out", required=True, help="folder for change.json and report.txt")
    parser.add_argument("--patterns", type=int, default=32768, help="patterns in a round")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--weak", type=int, default=8,
                        help="fewest ones or zeros for a signature to match without a structural check")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="input ports held, as name=value")
    parser.add_argument("--skip-outputs", nargs="*", default=["scan_out*"])
    parser.add_argument("--register-suffix", default=r"\$_[A-Z0-9_]+_$",
                        help="pattern removed from register names before pairing")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", nargs=3, default=["INVx1_ASAP7_75t_L", "A", "Y"])
    parser.add_argument("--damage", help="JSON case of changes made to the database netlist, to see the check fail")
    parser.add_argument("--expect-same", action="store_true",
                        help="fail when any endpoint differs (check of a database after the change)")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    lines = []

    def log(text):
        print(f"[eco_diff] {text}", flush=True)
        lines.append(text)

    cells, liberty_paths = load_libraries(arguments.liberty)
    log(f"Liberty: {len(liberty_paths)} files, {len(cells)} cells")

    database_netlist = Netlist(arguments.database)
    if arguments.damage:
        damage(database_netlist, arguments.damage, log)
    database = Circuit(database_netlist, cells, arguments.register_suffix)
    patched = Circuit(Netlist(arguments.patched), cells, arguments.register_suffix)
    for label, circuit in (("database", database), ("patched", patched)):
        kinds = Counter(cell.kind for cell, _ in circuit.instances.values())
        log(f"{label} {circuit.netlist.path}: {len(circuit.instances)} cells "
            f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
            f"{len(circuit.netlist.ports)} port bits")
        if circuit.unknown_masters:
            log(f"FAIL {label}: masters without Liberty: {dict(circuit.unknown_masters)}")
        if circuit.loop_cells:
            log(f"WARNING {label}: {len(circuit.loop_cells)} cells on combinational loops")
    if database.unknown_masters or patched.unknown_masters:
        sys.exit(1)

    held = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        held[name] = int(value)

    # cut points
    first = Patterns(arguments.patterns, arguments.seed)
    database_state, patched_state, renamed = pair_registers(database, patched, first, held, log)
    gate_names = set(name for name, (cell, _) in database.instances.items() if cell.kind == "gate")
    gate_names &= set(name for name, (cell, _) in patched.instances.items() if cell.kind == "gate")
    gate_keys = {name: f"clock:{name}" for name in gate_names}
    database_ports = set(database.netlist.ports)
    patched_ports = set(patched.netlist.ports)
    if database_ports != patched_ports:
        log(f"ports only in the database: {sorted(database_ports - patched_ports)[:20]}")
        log(f"ports only in the patched netlist: {sorted(patched_ports - database_ports)[:20]}")

    # signatures over every round
    database_ends = endpoints(database, arguments.skip_outputs)
    patched_ends = endpoints(patched, arguments.skip_outputs)
    common = sorted(set(database_ends) & set(patched_ends))
    only_database = sorted(set(database_ends) - set(patched_ends))
    only_patched = sorted(set(patched_ends) - set(database_ends))
    database_signatures = Signatures()
    patched_signatures = Signatures()
    differing = Counter()
    for round_index in range(arguments.rounds):
        patterns = first if round_index == 0 else Patterns(arguments.patterns, f"{arguments.seed}/{round_index}")
        database_values = simulate(database, patterns, database_state, held, gate_keys)
        patched_values = simulate(patched, patterns, patched_state, held, gate_keys)
        database_signatures.fold(database_values, patterns.mask)
        patched_signatures.fold(patched_values, patterns.mask)
        database_end_values = endpoint_values(database, database_ends, database_values, patterns.mask)
        patched_end_values = endpoint_values(patched, patched_ends, patched_values, patterns.mask)
        for key in common:
            difference = database_end_values[key] ^ patched_end_values[key]
            if difference:
                differing[key] += difference.bit_count()
        del database_values, patched_values
    changed = sorted(differing)

    # clocks
    # Registers keep their clocks in a functional ECO, so a register, clock gate or macro whose
    # clock comes from another port or gate, or in the other sense, is reported and not handled.
    database_clocks = database.clock_sources()
    patched_clocks = patched.clock_sources()
    clock_changes = sorted(key for key in set(database_clocks) & set(patched_clocks)
                           if database_clocks[key] != patched_clocks[key])
    log(f"clock pins: {len(database_clocks)} compared, {len(clock_changes)} with another source")
    total = arguments.rounds * arguments.patterns
    log(f"simulated {arguments.rounds} rounds of {arguments.patterns} patterns ({total}), seed {arguments.seed}")
    log(f"endpoints: {len(database_ends)} in the database, {len(patched_ends)} in the patched netlist, "
        f"{len(changed)} changed, {len(only_database)} only in the database, {len(only_patched)} only in the patched netlist")
    if changed:
        rarest = min(changed, key=lambda key: differing[key])
        log(f"rarest difference: {differing[rarest]} of {total} patterns at {rarest}")

    # frontier and new cells
    # A patched net downstream of new logic may still equal a database net on every pattern while
    # differing on a rare one, as the pool's refill grant did in the old_heads trial. Such nets are
    # never matched: the frontier is moved upstream of all new logic, and every endpoint whose cone
    # runs through new logic is rebuilt, until no such match is left.
    forced = set()
    suspects = []
    for iteration in range(32):
        frontier = Frontier(database, patched, database_signatures, patched_signatures, arguments.weak,
                            arguments.prefix, arguments.inverter)
        frontier.database_state = database_state
        frontier.patched_state = patched_state
        frontier.forced = forced
        reconnections = []
        for key in changed + suspects:
            reconnections.extend(reconnect(frontier, key, database_ends[key], patched_ends[key], key in suspects))
        fresh = set(frontier.new_nets) - frontier.inverter_nets
        grown = {net for net, target in frontier.memo.items() if target in fresh}
        tainted = downstream(patched, grown)
        matched_late = {net for net, target in frontier.memo.items() if net in tainted and target not in fresh}
        new_suspects = sorted(key for key in common if key not in differing and
                              any(net in tainted for _, _, net in patched_ends[key][2]))
        if not (matched_late - forced) and new_suspects == suspects:
            break
        forced = forced | matched_late
        suspects = new_suspects
    log(f"rebuilt endpoints (equal on every pattern, cone through new logic): {len(suspects)}; "
        f"nets kept from matching: {len(forced)}; passes: {iteration + 1}")

    removed = removals(database, reconnections, frontier.new_cells)
    area_added = sum(cells[cell["master"]].area for cell in frontier.new_cells.values())
    area_removed = sum(database.instances[name][0].area for name in removed)

    touched = set()
    for item in reconnections:
        touched.update(net for net in (item["net"], item["old_net"]) if net)
    for cell in frontier.new_cells.values():
        touched.update(cell["pins"].values())
    for name in removed:
        touched.update(database.instances[name][1].values())
    touched.discard(CONST0)
    touched.discard(CONST1)

    change = {
        "generator": "flow/eco_diff.py",
        "database_netlist": os.path.abspath(arguments.database),
        "patched_netlist": os.path.abspath(arguments.patched),
        "patterns": arguments.patterns * arguments.rounds,
        "seed": arguments.seed,
        "endpoints_changed": changed,
        "endpoints_rebuilt": suspects,
        "endpoints_only_in_database": only_database,
        "endpoints_only_in_patched": only_patched,
        "clock_changes": clock_changes,
        "nets_added": frontier.new_nets,
        "cells_added": [dict(name=name, **cell) for name, cell in frontier.new_cells.items()],
        "reconnect": reconnections,
        "cells_removed": removed,
        "area_added_um2": round(area_added, 3),
        "area_removed_um2": round(area_removed, 3),
        "nets_touched": sorted(touched),
        "registers_paired_by_function": renamed,
        "ambiguous_matches": len(frontier.ambiguous),
        "matches_decided_by_structure": frontier.resolved_by_structure,
        "matches_decided_by_name": frontier.resolved_by_name,
        "errors": frontier.errors,
    }
    with open(os.path.join(arguments.out, "change.json"), "w") as output:
        json.dump(change, output, indent=1)

    # report
    added_by_master = Counter(cell["master"] for cell in frontier.new_cells.values())
    removed_by_master = Counter(database.instances[name][0].name for name in removed)
    log(f"cells added: {len(frontier.new_cells)} ({', '.join(f'{count} {master}' for master, count in added_by_master.most_common())})")
    log(f"cells removed: {len(removed)} ({', '.join(f'{count} {master}' for master, count in removed_by_master.most_common())})")
    log(f"cell area: {area_added:.2f} um2 added, {area_removed:.2f} um2 removed")
    log(f"pins reconnected: {len(reconnections)}, nets added: {len(frontier.new_nets)}, nets touched: {len(touched)}")
    log(f"frontier: {len(frontier.memo)} patched nets mapped; where the database had candidates of different roots, "
        f"{frontier.resolved_by_structure} were decided by structure, {frontier.resolved_by_name} by name and "
        f"{len(frontier.ambiguous)} stayed ambiguous; {frontier.weak_matches} weak signatures matched by structure, "
        f"{frontier.weak_copied} weak signatures copied, {frontier.inverted} matched inverted")
    if renamed:
        log(f"registers paired by function: {', '.join(f'{left} = {right}' for left, right in renamed[:10])}"
            f"{' ...' if len(renamed) > 10 else ''}")
    for error in frontier.errors[:20]:
        log(f"FAIL {error}")
    log(f"runtime {time.time() - start:.1f} s")

    with open(os.path.join(arguments.out, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n\n")
        report.write(f"Endpoints changed ({len(changed)}), with the patterns that tell them apart\n")
        for key in changed:
            report.write(f"  {key}  {differing[key]}\n")
        report.write("\n")
        for title, items in (("Endpoints rebuilt (equal on every pattern, cone through new logic)", suspects),
                             ("Endpoints only in the database", only_database),
                             ("Endpoints only in the patched netlist", only_patched),
                             ("Cells removed", removed)):
            report.write(f"{title} ({len(items)})\n")
            for item in items:
                report.write(f"  {item}\n")
            report.write("\n")
        report.write(f"Cells added ({len(frontier.new_cells)})\n")
        for name, cell in frontier.new_cells.items():
            pins = " ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
            report.write(f"  {name} {cell['master']} {pins}\n")
        report.write(f"\nAmbiguous matches ({len(frontier.ambiguous)})\n")
        for net, roots in frontier.ambiguous:
            report.write(f"  {net}: {len(roots)} candidate roots {' '.join(roots[:4])}\n")

    # The ECO adds and removes no register, macro or port, so an endpoint on one side only is an error.
    for key in only_database + only_patched:
        print(f"FAIL endpoint {key} has no partner")
    for key in clock_changes:
        sides = [f"{source}{' inverted' if inverted else ''}" for source, inverted in (database_clocks[key], patched_clocks[key])]
        print(f"FAIL clock {key}: {sides[0]} in the database, {sides[1]} in the patched netlist")
    failed = bool(frontier.errors or only_database or only_patched or clock_changes)
    if arguments.expect_same:
        differences = len(changed) + len(only_database) + len(only_patched)
        if differences:
            print(f"FAIL eco_diff: {differences} endpoints differ between {arguments.database} and {arguments.patched}")
            for key in (changed + only_database + only_patched)[:200]:
                print(f"FAIL endpoint {key}")
            failed = True
        else:
            print(f"eco_diff: every endpoint matches ({len(database_ends)})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
