#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

TILES = 8
TILE_CHAINS = 4
TOP_CLK_CHAINS = 3
TOP_PCLK_CHAINS = 1
TILE_INSTANCE = "carrier[{}].tile"
TB_SIGNALS = ("clk", "pclk", "scan_en", "test_mode", "scan_in", "scan_out")
RELEASED_INPUTS = ("rst_n", "presetn")


class Failure(Exception):
    pass


# liberty functions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"unparsed liberty function: {text}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction():
        factors = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced liberty function: {text}")
            return node
        if token in ("0", "1"):
            return ("const", token == "1")
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"unparsed liberty function: {text}")
        return ("var", token)

    tree = disjunction()
    if peek() is not None:
        raise Failure(f"unparsed liberty function: {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    if kind == "and":
        return all(evaluate(node, values) for node in tree[1])
    if kind == "or":
        return any(evaluate(node, values) for node in tree[1])
    result = False
    for node in tree[1]:
        result ^= evaluate(node, values)
    return result


# liberty cells

GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.storage = None
        self.gating = False
        self.statetable = False

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info.get("direction") == "output"]

    def direction(self, pin):
        return self.pins.get(pin, {}).get("direction")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if "{" in text:
                    match = GROUP.match(text)
                    if match:
                        group, argument = match.group(1), match.group(2).strip().strip('"')
                        stack.append((group, argument))
                        if group == "cell" and len(stack) == 2:
                            cell = Cell(argument)
                            cells[argument] = cell
                        elif group == "pin" and len(stack) == 3 and cell:
                            cell.pins[argument] = {}
                        elif group in ("ff", "latch") and len(stack) == 3 and cell:
                            cell.storage = {"kind": group, "variables": [v.strip() for v in argument.split(",")]}
                        elif group == "statetable" and len(stack) == 3 and cell:
                            cell.statetable = True
                    else:
                        stack.append(("", ""))
                elif ":" in text and cell and len(stack) == 3:
                    match = ATTRIBUTE.match(text)
                    if match:
                        key, value = match.group(1), match.group(2).strip('"')
                        group, argument = stack[-1]
                        if group == "pin":
                            cell.pins[argument][key] = value
                        elif group in ("ff", "latch"):
                            cell.storage[key] = value
                elif ":" in text and cell and len(stack) == 2 and text.startswith("clock_gating_integrated_cell"):
                    cell.gating = True
                for _ in range(text.count("}")):
                    if stack:
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
    return cells


# verilog netlists

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_$][A-Za-z0-9_$]*)|(\d+)|(\S)",
    re.S,
)
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, constant, word, number, symbol = match.groups()
        if escaped:
            # an escaped name that is a plain identifier is that identifier
            plain = PLAIN_NAME.fullmatch(escaped[1:])
            tokens.append(("id", escaped[1:] if plain else escaped))
        elif constant:
            tokens.append(("const", constant))
        elif word:
            tokens.append(("id", word))
        elif number:
            tokens.append(("num", number))
        elif symbol:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"<const{bit}>" for bit in bits]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise Failure(f"{self.source}: expected '{value}', found '{token[1]}'")
        return token

    def skip_statement(self):
        while self.peek()[1] not in (";", None):
            self.take()
        self.take()

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return high, low

    def modules(self, headers_only=False):
        modules = {}
        while self.peek()[0] is not None:
            if self.peek() == ("id", "module"):
                module = self.module(headers_only)
                modules[module.name] = module
            else:
                self.take()
        return modules

    def module(self, headers_only):
        self.expect("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_group()
        if self.peek()[1] == "(":
            self.header(module)
        self.expect(";")
        while headers_only:
            kind, value = self.take()
            if kind is None:
                raise Failure(f"{self.source}: module {module.name} has no endmodule")
            if value == "endmodule":
                return module
            if value in DIRECTIONS:
                self.declaration(module, value)
        while True:
            kind, value = self.peek()
            if kind is None:
                raise Failure(f"{self.source}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if kind == "id" and value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
            elif kind == "id" and value == "assign":
                self.take()
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                module.assigns.append((left, right))
            elif kind == "id" and value in ("wire", "tri"):
                self.take()
                self.declaration(module)
            elif kind == "id" and value in ("reg", "logic", "supply0", "supply1", "parameter", "localparam"):
                self.skip_statement()
            elif kind == "id" and (self.peek(1)[0] == "id" or self.peek(1)[1] == "#"):
                self.instance(module)
            elif value in ("always", "initial", "integer", "genvar", "function", "task", "specify"):
                raise Failure(f"{self.source}: module {module.name} is not a structural netlist ({value})")
            else:
                self.skip_statement()

    def skip_group(self):
        self.take()
        self.expect("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value is None:
                raise Failure(f"{self.source}: unbalanced parentheses")
            depth += {"(": 1, ")": -1}.get(value, 0)

    def header(self, module):
        self.expect("(")
        direction = None
        width = None
        while self.peek()[1] != ")":
            kind, value = self.peek()
            if value in DIRECTIONS:
                self.take()
                direction = value
                width = None
            elif value in ("wire", "reg", "logic", "signed", ","):
                self.take()
            elif value == "[":
                width = self.range()
            elif kind == "id":
                self.take()
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if width:
                        module.ranges[value] = width
            else:
                raise Failure(f"{self.source}: unparsed port list of {module.name} at '{value}'")
        self.take()

    def declaration(self, module, direction=None):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range()
        while True:
            name = self.take()[1]
            if width:
                module.ranges[name] = width
            if direction:
                module.directions[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            separator = self.take()[1]
            if separator == ";":
                return
            if separator != ",":
                raise Failure(f"{self.source}: unparsed declaration of {name}")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise Failure(f"{self.source}: unparsed concatenation in {module.name}")
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.expect("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.expect("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise Failure(f"{self.source}: unparsed expression '{value}' in {module.name}")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.skip_group()
        name = self.take()[1].lstrip("\\")
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            connections[pin] = bits
        self.take()
        self.expect(";")
        module.instances.append((cell, name, connections))


def read_verilog(path, headers_only=False):
    text = Path(path).read_text()
    return Parser(tokenize(text), path).modules(headers_only)


# connectivity

class Design:
    def __init__(self, module, cells, macros, scan_port):
        self.module = module
        self.cells = cells
        self.macros = macros
        self.scan_port = scan_port
        self.sinks = {}
        self.driver = {}
        self.instances = {}
        self.senses = {}
        for name in module.ports:
            for bit in module.bits(name):
                if module.directions.get(name) == "input":
                    self.driver[bit] = ("port", name, bit)
                else:
                    self.sinks.setdefault(bit, []).append(("port", name, bit))
        for cell, name, connections in module.instances:
            self.instances[name] = (cell, connections)
            for pin, bits in connections.items():
                for pin_bit, net in self.pin_bits(cell, name, pin, bits):
                    direction = self.direction(cell, pin)
                    if direction == "input":
                        self.sinks.setdefault(net, []).append(("cell", name, pin_bit))
                    elif direction == "output":
                        self.drive(net, ("cell", name, pin_bit))
                    elif direction is None:
                        raise Failure(f"{module.name}: pin {pin} of {name} ({cell}) is unknown")
        for number, (left, right) in enumerate(module.assigns):
            if len(left) != len(right):
                raise Failure(f"{module.name}: assign of unequal widths")
            for index, (target, source) in enumerate(zip(left, right)):
                name = f"<assign {number}.{index}>"
                self.instances[name] = ("<assign>", {"A": [source], "Y": [target]})
                self.sinks.setdefault(source, []).append(("cell", name, "A"))
                self.drive(target, ("cell", name, "Y"))

    def drive(self, net, source):
        if net in self.driver:
            raise Failure(f"{self.module.name}: net {net} has two drivers, {self.driver[net][1]} and {source[1]}")
        self.driver[net] = source

    def direction(self, cell, pin):
        if cell == "<assign>":
            return "input" if pin == "A" else "output"
        if cell in self.macros:
            return self.macros[cell].directions.get(pin)
        if cell in self.cells:
            return self.cells[cell].direction(pin)
        raise Failure(f"{self.module.name}: no model or liberty cell for {cell}")

    def pin_bits(self, cell, name, pin, bits):
        if cell in self.macros:
            expected = self.macros[cell].bits(pin)
        else:
            expected = [pin]
        if not bits:
            return []
        if len(bits) != len(expected):
            raise Failure(f"{self.module.name}: pin {pin} of {name} has {len(bits)} bits, {cell} has {len(expected)}")
        return [(pin_bit, net) for pin_bit, net in zip(expected, bits) if not net.startswith("<const")]

    def net(self, instance, pin_bit):
        cell, connections = self.instances[instance]
        pin, _, index = pin_bit.partition("[")
        bits = connections.get(pin, [])
        if not bits:
            return None
        if index:
            position = self.macros[cell].bits(pin).index(pin_bit)
            return bits[position]
        return bits[0]

    def cell_of(self, instance):
        return self.instances[instance][0]

    def buffer_sense(self, cell):
        # 0 for a buffer, 1 for an inverter, None for anything else
        if cell not in self.senses:
            self.senses[cell] = self.classify(cell)
        return self.senses[cell]

    def classify(self, cell):
        if cell == "<assign>":
            return 0
        library = self.cells.get(cell)
        if library is None or library.storage or library.statetable:
            return None
        inputs, outputs = library.inputs(), library.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or "function" not in library.pins[outputs[0]]:
            return None
        tree = parse_function(library.pins[outputs[0]]["function"])
        low, high = (evaluate(tree, {inputs[0]: value}) for value in (False, True))
        if (low, high) == (False, True):
            return 0
        if (low, high) == (True, False):
            return 1
        return None

    def trace_back(self, net, through_gates):
        # source port of a net through buffers, inverters and, for clocks, clock gates
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return None, inversions
            if source[0] == "port":
                return source[2], inversions
            instance = source[1]
            cell = self.cell_of(instance)
            sense = self.buffer_sense(cell)
            if sense is not None:
                inversions += sense
                net = self.net(instance, self.cells[cell].inputs()[0] if cell != "<assign>" else "A")
                continue
            library = self.cells.get(cell)
            if through_gates and library is not None and library.gating:
                clock = [pin for pin, info in library.pins.items() if info.get("clock") == "true"]
                net = self.net(instance, clock[0])
                continue
            return f"{instance} ({cell})", inversions
        return None, inversions


def origin(source):
    return source or "a tie or nothing"


def scan_behaviour(cell):
    # inversion from SI to the output in shift, or None when the cell does not shift from SI
    storage = cell.storage
    if not storage or storage["kind"] != "ff" or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    outputs = cell.outputs()
    if len(outputs) != 1:
        return None
    next_state = parse_function(storage["next_state"])
    output = parse_function(cell.pins[outputs[0]]["function"])
    first, second = storage["variables"]
    seen = set()
    for scan_in in (False, True):
        for data in (False, True):
            values = {pin: False for pin in cell.inputs()}
            values.update({"SE": True, "SI": scan_in, "D": data})
            state = evaluate(next_state, values)
            values.update({first: state, second: not state})
            seen.add((scan_in, evaluate(output, values)))
    if seen == {(False, False), (True, True)}:
        return 0
    if seen == {(False, True), (True, False)}:
        return 1
    return None


def leaf_and_scope(instance):
    parts = re.split(r"[/.]", instance)
    leaf = re.sub(r"(\$.*|_reg)?(\[\d+\])?$", "", parts[-1])
    return leaf, "/".join(parts[:-1])


def synchronizer_first_stages(flops):
    # sdm_sync holds exactly two flops, first and q, in its own scope
    scopes = {}
    for flop in flops:
        leaf, scope = leaf_and_scope(flop)
        scopes.setdefault(scope, []).append((leaf, flop))
    stages = set()
    for scope, members in scopes.items():
        leaves = sorted(leaf for leaf, _ in members)
        if scope and leaves == ["first", "q"]:
            stages.update(flop for leaf, flop in members if leaf == "first")
    return stages


class Tracer:
    def __init__(self, design, tile_chains=None):
        self.design = design
        self.tile_chains = tile_chains or {}
        self.errors = []
        self.scan_flops = {}
        for name, (cell, _) in design.instances.items():
            library = design.cells.get(cell)
            if library is not None and library.storage and library.storage["kind"] == "ff" and "SI" in library.pins:
                sense = scan_behaviour(library)
                if sense is None:
                    self.errors.append(f"{name} ({cell}) does not shift from SI when SE is high")
                else:
                    self.scan_flops[name] = sense
        self.visits = {name: [] for name in self.scan_flops}
        self.tiles_used = {}

    def error(self, text):
        self.errors.append(text)

    def next_elements(self, net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for sink in self.design.sinks.get(current, []):
                if sink[0] == "port":
                    if sink[1] == "scan_out":
                        found.append(("port", sink[2], inversions))
                    continue
                instance, pin = sink[1], sink[2]
                cell = self.design.cell_of(instance)
                sense = self.design.buffer_sense(cell)
                if sense is not None:
                    output = "Y" if cell == "<assign>" else self.design.cells[cell].outputs()[0]
                    target = self.design.net(instance, output)
                    if target is not None:
                        stack.append((target, inversions + sense))
                elif pin == "SI" and instance in self.scan_flops:
                    found.append(("flop", instance, inversions))
                elif cell == "sdm_tile" and pin.startswith("scan_in["):
                    found.append(("tile", f"{instance}:{pin}", inversions))
        return found

    def trace(self, number, clock, tile=None):
        port = f"scan_in[{number}]"
        out_port = f"scan_out[{number}]"
        net = port
        if port not in self.design.driver:
            self.error(f"chain {number}: no port {port}")
            return None
        length = 0
        inversions = 0
        flops = []
        tiles = []
        while True:
            found = self.next_elements(net)
            where = flops[-1] if flops else (tiles[-1] if tiles else port)
            if not found:
                self.error(f"chain {number}: broken after {where}, net {net} reaches no SI pin or scan output")
                return None
            if len(found) > 1:
                names = ", ".join(element[1] for element in found[:4])
                self.error(f"chain {number}: forks after {where} to {names}")
                return None
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if name != out_port:
                    self.error(f"chain {number}: ends on {name} instead of {out_port}")
                    return None
                break
            if kind == "flop":
                self.visits[name].append(number)
                if len(self.visits[name]) > 1:
                    self.error(f"chain {number}: reaches {name} again, which is on chain {self.visits[name][0]}")
                    return None
                source, source_inversions = self.design.trace_back(self.design.net(name, "CLK"), True)
                if source != clock or source_inversions % 2:
                    edge = "the falling edge of " if source_inversions % 2 else ""
                    self.error(f"chain {number}: {name} is clocked from {edge}{origin(source)}, not {clock}")
                flops.append(name)
                length += 1
                inversions += self.scan_flops[name]
                net = self.design.net(name, self.design.cells[self.design.cell_of(name)].outputs()[0])
                if net is None:
                    self.error(f"chain {number}: broken at {name}, whose output is open")
                    return None
                continue
            instance, pin = name.split(":")
            index = int(pin[len("scan_in["):-1])
            if tile is None:
                self.error(f"chain {number}: reaches {instance} {pin}, expected top flops only")
                return None
            expected = TILE_INSTANCE.format(number // TILE_CHAINS)
            if instance != expected or index != tile:
                self.error(f"chain {number}: reaches {instance} {pin}, expected {expected} scan_in[{tile}]")
                return None
            if (instance, index) in self.tiles_used:
                self.error(f"chain {number}: {instance} {pin} is already on chain {self.tiles_used[(instance, index)]}")
                return None
            self.tiles_used[(instance, index)] = number
            inner = self.tile_chains[index]
            length += inner["length"]
            inversions += inner["inversions"]
            tiles.append(f"{instance}:{pin}")
            net = self.design.net(instance, f"scan_out[{index}]")
            if net is None:
                self.error(f"chain {number}: {instance} scan_out[{index}] is open")
                return None
        if length == 0:
            self.error(f"chain {number}: empty")
            return None
        if tile is not None and flops:
            self.error(f"chain {number}: {len(flops)} top flops on a tile chain, first {flops[0]}")
        return {"chain": number, "clock": clock, "length": length, "inversions": inversions,
                "flops": flops, "tiles": tiles}

    def check_enables(self):
        for name in self.scan_flops:
            source, inversions = self.design.trace_back(self.design.net(name, "SE"), False)
            if source != self.design.scan_port or inversions % 2:
                self.error(f"SE of {name} comes from {origin(source)}, not {self.design.scan_port}")
        for name, (cell, _) in self.design.instances.items():
            library = self.design.cells.get(cell)
            if library is not None and library.gating:
                test = [pin for pin, info in library.pins.items() if info.get("clock_gate_test_pin") == "true"]
                source, inversions = self.design.trace_back(self.design.net(name, test[0]), False)
                if source != self.design.scan_port or inversions % 2:
                    self.error(f"test enable of clock gate {name} comes from {origin(source)}, not {self.design.scan_port}")
            if cell == "sdm_tile":
                source, inversions = self.design.trace_back(self.design.net(name, "scan_en"), False)
                if source != self.design.scan_port or inversions % 2:
                    self.error(f"scan_en of {name} comes from {origin(source)}, not {self.design.scan_port}")
                source, inversions = self.design.trace_back(self.design.net(name, "clk"), True)
                if source != "clk" or inversions % 2:
                    self.error(f"clk of {name} comes from {origin(source)}, not clk")

    def check_other_flops(self):
        others = []
        for name, (cell, _) in self.design.instances.items():
            library = self.design.cells.get(cell)
            if library is None or not library.storage or name in self.scan_flops:
                continue
            asynchronous = "clear" in library.storage or "preset" in library.storage
            if library.storage["kind"] != "ff" or not asynchronous:
                self.error(f"{name} ({cell}) is neither a scan flop nor a reset synchronizer flop")
            others.append(name)
        return others

    def coverage(self):
        missing = [name for name, chains in self.visits.items() if not chains]
        if not missing:
            return
        heads = []
        for name in missing:
            source, _ = self.design.trace_back(self.design.net(name, "SI"), False)
            if source is None or source.split(" (")[0] not in self.scan_flops:
                heads.append(f"{name} (SI {'from ' + source if source else 'open or tied off'})")
        if heads:
            self.error(f"{len(missing)} scan flops are on no chain, in segments that start at "
                       + ", ".join(heads[:3]) + (", ..." if len(heads) > 3 else ""))
        else:
            self.error(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")


def chain_plan(level):
    if level == "tile":
        return [(chain, "clk", None) for chain in range(TILE_CHAINS)]
    plan = [(TILE_CHAINS * tile + chain, "clk", chain) for tile in range(TILES) for chain in range(TILE_CHAINS)]
    base = TILES * TILE_CHAINS
    plan += [(base + chain, "clk", None) for chain in range(TOP_CLK_CHAINS)]
    plan += [(base + TOP_CLK_CHAINS + chain, "pclk", None) for chain in range(TOP_PCLK_CHAINS)]
    return plan


def trace_level(level, module, cells, macros, tile_chains=None):
    design = Design(module, cells, macros, "scan_en")
    tracer = Tracer(design, tile_chains)
    plan = chain_plan(level)
    ports = len(module.bits("scan_in"))
    if ports != len(plan) or len(module.bits("scan_out")) != len(plan):
        tracer.error(f"{module.name} has {ports} scan inputs, {len(plan)} chains expected")
        return tracer, []
    chains = []
    for number, clock, tile in plan:
        chain = tracer.trace(number, clock, tile)
        if chain:
            chains.append(chain)
    tracer.coverage()
    tracer.check_enables()
    others = tracer.check_other_flops()
    stages = synchronizer_first_stages(tracer.scan_flops)
    for chain in chains:
        if chain["flops"] and chain["flops"][-1] in stages:
            tracer.error(f"chain {chain['chain']}: ends on synchronizer first stage {chain['flops'][-1]}")
    if level == "top":
        if not stages:
            tracer.error("no synchronizer first stage found among the scan flops")
        for (tile, chain) in [(TILE_INSTANCE.format(t), c) for t in range(TILES) for c in range(TILE_CHAINS)]:
            if (tile, chain) not in tracer.tiles_used:
                tracer.error(f"{tile} scan_in[{chain}] is on no chain")
    print(f"{module.name}: {len(tracer.scan_flops)} scan flops, {len(others)} reset synchronizer flops, "
          f"{len(stages)} synchronizer first stages")
    for chain in chains:
        through = f", through {len(chain['tiles'])} tile" if chain["tiles"] else ""
        last = chain["flops"][-1] if chain["flops"] else chain["tiles"][-1]
        print(f"  chain {chain['chain']:2d} {chain['clock']:4s} length {chain['length']:5d} "
              f"inversions {chain['inversions']:5d}{through}, last {last}")
    return tracer, chains


# simulation inputs

def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    return set().union(*(variables(node) for node in tree[1]))


def output_check(name, prefix, outputs, functions, values):
    expected = "".join("1" if evaluate(functions[pin], values) else "0" for pin in reversed(outputs))
    width = len(outputs)
    return (f"    if ({prefix}_out !== {width}'b{expected}) begin errors = errors + 1; "
            f"$display(\"%s: input %b, output %b, liberty %b\", \"{name}\", {prefix}_in, {prefix}_out, "
            f"{width}'b{expected}); end")


def drive(prefix, inputs, values):
    vector = "".join("1" if values[pin] else "0" for pin in reversed(inputs))
    return f"    {prefix}_in = {len(vector)}'b{vector}; #1;"


def combinational_test(name, prefix, inputs, outputs, functions):
    body = []
    for vector in range(1 << len(inputs)):
        values = {pin: bool(vector >> index & 1) for index, pin in enumerate(inputs)}
        body.append(drive(prefix, inputs, values) if inputs else "    #1;")
        body.append(output_check(name, prefix, outputs, functions, values))
    return body


def flop_test(name, prefix, cell, inputs, outputs, functions, generator):
    storage = cell.storage
    clocked_on = parse_function(storage["clocked_on"])
    clocks = sorted(variables(clocked_on))
    if len(clocks) != 1:
        raise Failure(f"{name}: unparsed clocked_on {storage['clocked_on']}")
    clock = clocks[0]
    active = evaluate(clocked_on, {clock: True})
    next_state = parse_function(storage["next_state"])
    clear = parse_function(storage["clear"]) if "clear" in storage else ("const", False)
    preset = parse_function(storage["preset"]) if "preset" in storage else ("const", False)
    asynchronous = sorted(variables(clear) | variables(preset))
    first, second = storage["variables"]
    levels = {"L": False, "H": True}

    def forced(values):
        if evaluate(clear, values) and evaluate(preset, values):
            return levels[storage["clear_preset_var1"]], levels[storage["clear_preset_var2"]]
        if evaluate(clear, values):
            return False, True
        if evaluate(preset, values):
            return True, False
        return None

    body = []
    state = None
    for step in range(128):
        values = {pin: generator.random() < 0.5 for pin in inputs}
        if asynchronous and generator.random() < 0.8:
            for vector in range(1 << len(asynchronous)):
                values.update({pin: bool(vector >> index & 1) for index, pin in enumerate(asynchronous)})
                if forced(values) is None:
                    break
        for level in (not active, active):
            values[clock] = level
            state = forced(values) or state
            if level == active and forced(values) is None:
                captured = evaluate(next_state, values)
                state = (captured, not captured)
            body.append(drive(prefix, inputs, values))
            if state is not None:
                known = dict(values)
                known.update({first: state[0], second: state[1]})
                body.append(output_check(name, prefix, outputs, functions, known))
    return body


def cell_test(cells, used, out):
    if not used:
        raise Failure("the netlist uses no library cell")
    generator = random.Random(1)
    declarations = []
    body = []
    for number, name in enumerate(sorted(used)):
        cell = cells[name]
        inputs, outputs = cell.inputs(), cell.outputs()
        prefix = f"cell{number}"
        functions = {pin: parse_function(cell.pins[pin]["function"]) for pin in outputs
                     if "function" in cell.pins[pin]}
        if len(functions) != len(outputs) or cell.statetable:
            raise Failure(f"{name}: an output has no liberty function")
        declarations.append(f"  reg [{max(len(inputs), 1) - 1}:0] {prefix}_in;")
        declarations.append(f"  wire [{len(outputs) - 1}:0] {prefix}_out;")
        pins = [f".{pin}({prefix}_in[{index}])" for index, pin in enumerate(inputs)]
        pins += [f".{pin}({prefix}_out[{index}])" for index, pin in enumerate(outputs)]
        declarations.append(f"  {name} {prefix} ({', '.join(pins)});")
        if cell.storage is None:
            body += combinational_test(name, prefix, inputs, outputs, functions)
        elif cell.storage["kind"] == "ff":
            body += flop_test(name, prefix, cell, inputs, outputs, functions, generator)
        else:
            raise Failure(f"{name}: no check for a {cell.storage['kind']} cell")
    lines = ["// generated by scripts/scan_chains.py from the liberty functions of the cells in use",
             "`timescale 1ns/1ps", "", "module scan_shift_cells_tb;", "", "  integer errors = 0;", ""]
    lines += declarations
    lines += ["", "  initial begin"] + body
    lines += [f"    if (errors == 0) $display(\"CELLS PASS: {len(used)} cell types match their liberty functions\");",
              "    else $display(\"CELLS FAIL: %0d mismatches\", errors);",
              "    $finish;", "  end", "", "endmodule"]
    (out / "scan_shift_cells_tb.v").write_text("\n".join(lines) + "\n")


def testbench_files(module, chains, out, margin):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    clocks = ", ".join('"' + chain["clock"] + '"' for chain in chains)
    (out / "scan_shift_chains.svh").write_text(
        f"// generated by scripts/scan_chains.py from the {module.name} netlist\n"
        f"localparam int CHAINS = {count};\n"
        f"localparam int CYCLES = {longest + margin};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{inversions}}};\n"
        f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n")
    connections = []
    for port in module.ports:
        if port in TB_SIGNALS:
            connections.append(f".{port}({port})")
        elif module.directions.get(port) == "input":
            connections.append(f".{port}({'1' if port in RELEASED_INPUTS else '0'})")
        else:
            connections.append(f".{port}()")
    (out / "scan_shift_dut.svh").write_text(
        f"// generated by scripts/scan_chains.py from the {module.name} netlist\n"
        f"{module.name} dut (\n    " + ",\n    ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("netlist")
    parser.add_argument("tile_netlist", nargs="?")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=int, default=128)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        cells = read_liberty(arguments.liberty)
        if not cells:
            raise Failure("no liberty cells read")
        macros = {}
        for path in arguments.models:
            macros.update(read_verilog(path, headers_only=True))
        own = set(macros)

        netlists = []
        tile_chains = None
        errors = []
        if arguments.level == "top":
            if not arguments.tile_netlist:
                raise Failure("the top needs the tile netlist")
            tile_module = read_verilog(arguments.tile_netlist).get("sdm_tile")
            if tile_module is None:
                raise Failure(f"{arguments.tile_netlist} holds no sdm_tile")
            tracer, chains = trace_level("tile", tile_module, cells, macros)
            errors += [f"sdm_tile: {text}" for text in tracer.errors]
            if len(chains) != TILE_CHAINS:
                raise Failure(f"sdm_tile chains: {errors[0] if errors else 'not traced'}")
            tile_chains = {chain["chain"]: chain for chain in chains}
            macros["sdm_tile"] = tile_module
            netlists.append(tile_module)
        top_name = "sdm_tile" if arguments.level == "tile" else "saimaa_sdm"
        module = read_verilog(arguments.netlist).get(top_name)
        if module is None:
            raise Failure(f"{arguments.netlist} holds no {top_name}")
        netlists.append(module)
        tracer, chains = trace_level(arguments.level, module, cells, macros, tile_chains)
        errors += tracer.errors

        used = set()
        for netlist in netlists:
            for cell, _, _ in netlist.instances:
                if cell in own or cell == "sdm_tile":
                    continue
                if cell not in cells:
                    raise Failure(f"no liberty cell or model for {cell}")
                if cells[cell].outputs():
                    used.add(cell)
        for cell in sorted(used):
            if cells[cell].statetable or cells[cell].gating:
                errors.append(f"{cell} has no own model")
        if errors:
            for text in errors[:40]:
                print(f"error: {text}")
            if len(errors) > 40:
                print(f"error: {len(errors) - 40} more")
            raise Failure(f"{len(errors)} scan errors, first: {errors[0]}")

        cell_test(cells, used, out)
        testbench_files(module, chains, out, arguments.margin)
        (out / "chains.json").write_text(json.dumps(chains, indent=1))
    except Failure as failure:
        print(f"SCAN_SHIFT FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
