#!/usr/bin/env python3
"""Reset-domain crossings of the netlist."""

import argparse
import glob
import os
import re
import sys
import time

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/ihp-sg13g2")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_LIBERTY = os.path.join(PLATFORM_DIR, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
IO_LIBERTY = os.path.join(PLATFORM_DIR, "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")
SRAM_LIBERTY_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

CLOCK_PORTS = ("clk", "adc_clk", "spi_sclk")
FUNCTIONAL_CONSTANTS = {"test_mode": 0}
SYNCHRONIZER_MODULE = "cell_sync"

START = time.time()


class CheckError(Exception):
    pass


def progress(message):
    print(f"[{time.time() - START:5.1f} s] {message}", flush=True)


# Read the Liberty files

LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(([^(){};]*)\)\s*\{'
    r'|(\})'
    r'|(direction|function|state_function|clocked_on|next_state|clear|preset'
    r'|clock_gating_integrated_cell|data_in|enable)\s*:\s*"?([^";]*)"?\s*;',
    re.S)


class CellType:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"
        self.clock_pin = None
        self.data_pin = None
        self.reset_pin = None
        self.preset_pin = None


def pin_names(text):
    return re.findall(r"[A-Za-z_]\w*", text)


def read_liberty(path, wanted, cell_types):
    with open(path) as handle:
        text = handle.read()
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            stack.append((group, argument))
            if group == "cell" and len(stack) == 2 and argument in wanted:
                cell = CellType(argument)
                cell_types[argument] = cell
            elif cell is not None and group in ("ff", "ff_bank"):
                cell.kind = "flop"
            elif cell is not None and group in ("latch", "latch_bank") and cell.kind == "comb":
                cell.kind = "latch"
            continue
        if close:
            if stack:
                group, argument = stack.pop()
                if group == "cell" and len(stack) == 1:
                    cell = None
            continue
        if attribute is None or cell is None:
            continue
        owner, owner_name = stack[-1]
        if attribute == "direction" and owner in ("pin", "bus"):
            if owner == "pin" and "[" in owner_name:
                continue
            cell.directions[owner_name] = value.strip()
        elif attribute in ("function", "state_function") and owner in ("pin", "bus"):
            cell.functions[owner_name] = value.strip()
        elif attribute == "clock_gating_integrated_cell":
            cell.kind = "icg"
        elif owner in ("ff", "ff_bank"):
            if attribute == "clocked_on":
                cell.clock_pin = pin_names(value)[0]
            elif attribute == "next_state":
                cell.data_pin = pin_names(value)[0]
            elif attribute == "clear":
                cell.reset_pin = pin_names(value)[0]
            elif attribute == "preset":
                cell.preset_pin = pin_names(value)[0]


def liberty_files(cell_names):
    files = [STDCELL_LIBERTY, IO_LIBERTY]
    for name in sorted(cell_names):
        if name.startswith("RM_IHPSG13_"):
            matches = glob.glob(os.path.join(SRAM_LIBERTY_DIR, name + "_typ_*.lib"))
            if not matches:
                raise CheckError(f"no Liberty file for macro {name}")
            files.append(sorted(matches)[0])
    return files


# Parse and evaluate Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()&*|+^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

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
        while True:
            if peek() in ("&", "*"):
                take()
            elif peek() is None or peek() in ("|", "+", "^", ")"):
                return node
            node = ("and", node, parse_unary())

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise CheckError(f"bad Liberty function {text!r}")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise CheckError(f"bad Liberty function {text!r}")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        return values.get(node[1])
    if kind == "not":
        value = evaluate(node[1], values)
        return None if value is None else 1 - value
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# Read the Verilog netlist

VERILOG_TOKEN = re.compile(
    r"/\*.*?\*/|//[^\n]*|(\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#])|(\S)",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def net_name(token):
    if token.startswith("\\"):
        plain = token[1:]
        return plain if re.fullmatch(r"[A-Za-z_][\w$]*", plain) else token
    return token


def display_name(name):
    return name[1:] if name.startswith("\\") else name


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        token, stray = match.groups()
        if stray:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unexpected character {stray!r}")
        if token:
            tokens.append(token)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise CheckError(f"netlist parse: expected {token!r}, found {tokens[position]!r}"
                             f" near token {position}")
        position += 1

    def parse_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            expect_at = position + 4
        else:
            lsb = msb
            expect_at = position + 2
        position = expect_at
        expect("]")
        return (msb, lsb)

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = parse_expression()
                expect("}")
                return ("repeat", count, inner)
            parts = [parse_expression()]
            while tokens[position] == ",":
                position += 1
                parts.append(parse_expression())
            expect("}")
            return ("concat", parts)
        if "'" in token:
            position += 1
            return ("const", token)
        if re.fullmatch(r"\d+", token):
            position += 1
            return ("const", token)
        position += 1
        name = net_name(token)
        if tokens[position] == "[":
            bit_range = parse_range()
            return ("select", name, bit_range)
        return ("net", name)

    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"netlist parse: expected module, found {tokens[position]!r}")
        module = Module(net_name(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(net_name(tokens[position]))
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                position += 1
                if tokens[position] == "signed":
                    position += 1
                bit_range = parse_range()
                while True:
                    name = net_name(tokens[position])
                    position += 1
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if bit_range is not None:
                        module.ranges[name] = bit_range
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = parse_expression()
                expect("=")
                right = parse_expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                cell_type = net_name(keyword)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                        position += 1
                instance_name = net_name(tokens[position])
                position += 1
                if tokens[position] == "[":
                    raise CheckError(f"netlist parse: instance array {instance_name} is not handled")
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"netlist parse: positional connection on {instance_name}")
                    pin = net_name(tokens[position + 1])
                    position += 2
                    expect("(")
                    if tokens[position] == ")":
                        connections[pin] = None
                    else:
                        connections[pin] = parse_expression()
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell_type, instance_name, connections))
        position += 1
    return modules


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return [str((value >> index) & 1) for index in range(31, -1, -1)]
    width_text, rest = token.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        bits = []
        step = {2: 1, 8: 3, 16: 4}.get(base)
        if step is None:
            raise CheckError(f"constant {token} is not handled")
        for digit in digits:
            if digit in "xXzZ":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, base), f"0{step}b"))
    else:
        value = int(digits, base)
        width = int(width_text) if width_text else 32
        bits = [str((value >> index) & 1) for index in range(width - 1, -1, -1)]
    width = int(width_text) if width_text else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return bits


# Flatten the hierarchy

class Design:
    def __init__(self):
        self.parent = [0, 1, 2]
        self.cells = []
        self.top_ports = {}

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first < 3:
                self.parent[second] = first
            else:
                self.parent[first] = second


CONSTANT_NETS = {"0": 0, "1": 1, "x": 2}


def declared_bits(module, name):
    bit_range = module.ranges.get(name)
    if bit_range is None:
        return [name]
    msb, lsb = bit_range
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(module, expression):
    kind = expression[0]
    if kind == "net":
        return declared_bits(module, expression[1])
    if kind == "select":
        name = expression[1]
        msb, lsb = expression[2]
        if name not in module.ranges:
            raise CheckError(f"{module.name}: bit select of scalar {name}")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if kind == "const":
        return [("const", bit) for bit in constant_bits(expression[1])]
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits += expression_bits(module, part)
        return bits
    return expression_bits(module, expression[2]) * expression[1]


def flatten(modules, liberty, top):
    design = Design()
    top_module = modules[top]

    def elaborate(module, path, bindings, parents):
        local = dict(bindings)

        def net_of(bit):
            if isinstance(bit, tuple):
                return CONSTANT_NETS[bit[1]]
            net = local.get(bit)
            if net is None:
                net = design.new_net()
                local[bit] = net
            return net

        for left, right in module.assigns:
            left_bits = expression_bits(module, left)
            right_bits = expression_bits(module, right)
            if len(left_bits) != len(right_bits):
                right_bits = (["0"] * len(left_bits) + right_bits)[-len(left_bits):]
            for left_bit, right_bit in zip(left_bits, right_bits):
                design.union(net_of(left_bit), net_of(right_bit))

        for cell_type, instance_name, connections in module.instances:
            name = f"{path}.{display_name(instance_name)}" if path else display_name(instance_name)
            if cell_type in modules:
                child = modules[cell_type]
                child_bindings = {}
                for port, expression in connections.items():
                    if port not in child.directions:
                        raise CheckError(f"{name}: module {cell_type} has no port {port}")
                    if expression is None:
                        continue
                    port_bits = declared_bits(child, port)
                    actual_bits = expression_bits(module, expression)
                    if len(port_bits) != len(actual_bits):
                        raise CheckError(f"{name}: width of port {port} differs from its connection")
                    for port_bit, actual_bit in zip(port_bits, actual_bits):
                        child_bindings[port_bit] = net_of(actual_bit)
                elaborate(child, name, child_bindings, parents + [(name, cell_type)])
                continue
            if cell_type not in liberty:
                raise CheckError(f"{name}: cell {cell_type} is in no Liberty file")
            pins = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                if pin not in liberty[cell_type].directions:
                    raise CheckError(f"{name}: cell {cell_type} has no pin {pin}")
                pins[pin] = [net_of(bit) for bit in expression_bits(module, expression)]
            design.cells.append((name, cell_type, pins, parents[-1] if parents else None))

    bindings = {}
    for port in top_module.ports:
        for bit in declared_bits(top_module, port):
            net = design.new_net()
            bindings[bit] = net
            design.top_ports[bit] = (net, top_module.directions.get(port))
    elaborate(top_module, "", bindings, [])
    return design


# Build the netlist graph

class Graph:
    def __init__(self, design, liberty):
        self.design = design
        self.liberty = liberty
        find = design.find
        self.cells = []
        self.driver = {}
        self.loads = {}
        for bit, (net, direction) in design.top_ports.items():
            net = find(net)
            if direction == "input":
                self.driver[net] = ("port", bit)
        for index, (name, cell_type, pins, parent) in enumerate(design.cells):
            resolved = {pin: [find(net) for net in nets] for pin, nets in pins.items()}
            self.cells.append((name, cell_type, resolved, parent))
            directions = liberty[cell_type].directions
            for pin, nets in resolved.items():
                direction = directions[pin]
                for net in nets:
                    if net < 3:
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net of {name}.{pin} has two drivers")
                        self.driver[net] = ("cell", index, pin)
                    elif direction == "input":
                        self.loads.setdefault(net, []).append((index, pin))
                    else:
                        raise CheckError(f"{name}.{pin}: direction {direction} is not handled")
        self.trees = {}
        for cell_type, info in liberty.items():
            self.trees[cell_type] = {pin: parse_function(text) for pin, text in info.functions.items()
                                     if info.directions.get(pin) == "output"}
        self.values = {0: 0, 1: 1}
        self.sensitive_cache = {}

    def kind(self, index):
        return self.liberty[self.cells[index][1]].kind

    def is_combinational(self, index):
        cell_type = self.cells[index][1]
        return self.liberty[cell_type].kind == "comb" and bool(self.trees[cell_type])

    def input_values(self, index):
        pins = self.cells[index][2]
        return {pin: self.values.get(nets[0]) for pin, nets in pins.items() if len(nets) == 1}

    # Propagate the constants of functional mode
    def propagate_constants(self, constants):
        work = []
        for port, value in constants.items():
            if port not in self.design.top_ports:
                raise CheckError(f"top port {port} is missing")
            net = self.design.find(self.design.top_ports[port][0])
            self.values[net] = value
            work.append(net)
        for index in range(len(self.cells)):
            if self.is_combinational(index):
                work += self.evaluate_cell(index)
        while work:
            net = work.pop()
            for index, pin in self.loads.get(net, ()):
                if self.is_combinational(index):
                    work += self.evaluate_cell(index)

    def evaluate_cell(self, index):
        name, cell_type, pins, parent = self.cells[index]
        values = self.input_values(index)
        changed = []
        for pin, tree in self.trees[cell_type].items():
            if pin not in pins:
                continue
            value = evaluate(tree, values)
            net = pins[pin][0]
            if value is not None and self.values.get(net) is None and net >= 3:
                self.values[net] = value
                changed.append(net)
        return changed

    # Tell whether an input can change an output under the constants
    def sensitive(self, index, input_pin, output_pin):
        key = (index, input_pin, output_pin)
        if key in self.sensitive_cache:
            return self.sensitive_cache[key]
        tree = self.trees[self.cells[index][1]].get(output_pin)
        values = self.input_values(index)
        result = False
        if tree is not None and values.get(input_pin) is None:
            # Try every value of the other open inputs, since a cell has at most a few
            open_pins = [pin for pin, value in values.items() if value is None and pin != input_pin]
            for combination in range(1 << len(open_pins)):
                for position, pin in enumerate(open_pins):
                    values[pin] = (combination >> position) & 1
                values[input_pin] = 0
                low = evaluate(tree, values)
                values[input_pin] = 1
                if low != evaluate(tree, values):
                    result = True
                    break
        self.sensitive_cache[key] = result
        return result

    def outputs(self, index):
        info = self.liberty[self.cells[index][1]]
        return [(pin, nets) for pin, nets in self.cells[index][2].items()
                if info.directions[pin] == "output"]

    def inputs(self, index):
        info = self.liberty[self.cells[index][1]]
        return [(pin, nets) for pin, nets in self.cells[index][2].items()
                if info.directions[pin] == "input"]


# Name the register groups

def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\](?=\.)", "[*]", name)


def cell_pin_net(graph, index, pin):
    nets = graph.cells[index][2].get(pin)
    if not nets or len(nets) != 1:
        raise CheckError(f"{graph.cells[index][0]}: pin {pin} is not connected")
    return nets[0]


# Trace the clock domains

def trace_clock(graph, net, memo, gates):
    if net in memo:
        roots, path_gates = memo[net]
        gates.update(path_gates)
        return roots
    memo[net] = (frozenset({"loop"}), frozenset())
    roots = set()
    path_gates = set()
    if net < 3:
        roots.add("constant")
    elif net in graph.values:
        roots.add("constant")
    else:
        driver = graph.driver.get(net)
        if driver is None:
            roots.add("undriven")
        elif driver[0] == "port":
            roots.add(driver[1])
        else:
            index, pin = driver[1], driver[2]
            kind = graph.kind(index)
            if kind == "icg":
                path_gates.add(index)
                clock_pin = "CLK"
                roots |= trace_clock(graph, cell_pin_net(graph, index, clock_pin), memo, path_gates)
            elif graph.is_combinational(index):
                for input_pin, nets in graph.inputs(index):
                    if graph.sensitive(index, input_pin, pin):
                        roots |= trace_clock(graph, nets[0], memo, path_gates)
            else:
                roots.add(f"{kind} {graph.cells[index][0]}")
    memo[net] = (frozenset(roots), frozenset(path_gates))
    gates.update(path_gates)
    return roots


# Trace the resets

class ResetTracer:
    def __init__(self, graph):
        self.graph = graph
        self.memo = {}
        self.synchronizer_sources = {}
        self.synchronizer_flops = {}
        for index, (name, cell_type, pins, parent) in enumerate(graph.cells):
            if parent and parent[1].split("$")[0] == SYNCHRONIZER_MODULE and graph.kind(index) == "flop":
                self.synchronizer_flops[index] = parent[0]

    # Find the ports, synchronizers and other flops behind a reset pin
    def stops(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = frozenset()
        graph = self.graph
        found = set()
        value = graph.values.get(net)
        if value is not None:
            found.add(("constant", str(value)))
        else:
            driver = graph.driver.get(net)
            if driver is None:
                found.add(("undriven", str(net)))
            elif driver[0] == "port":
                found.add(("port", driver[1]))
            else:
                index, pin = driver[1], driver[2]
                kind = graph.kind(index)
                if index in self.synchronizer_flops:
                    found.add(("synchronizer", self.synchronizer_flops[index]))
                elif kind == "flop":
                    found.add(("flop", register_group(graph.cells[index][0])))
                elif graph.is_combinational(index):
                    for input_pin, nets in graph.inputs(index):
                        if graph.sensitive(index, input_pin, pin):
                            found |= self.stops(nets[0])
                else:
                    found.add((kind, graph.cells[index][0]))
        result = frozenset(found)
        self.memo[net] = result
        return result

    # Name the assert sources behind a set of stops
    def sources(self, stops, visiting=()):
        names = set()
        for kind, name in stops:
            if kind == "constant":
                continue
            if kind == "synchronizer":
                names |= self.synchronizer_assert_sources(name, visiting)
            elif kind in ("port", "flop"):
                names.add(name)
            else:
                names.add(f"{kind}:{name}")
        return names

    def synchronizer_assert_sources(self, synchronizer, visiting):
        if synchronizer in self.synchronizer_sources:
            return self.synchronizer_sources[synchronizer]
        if synchronizer in visiting:
            raise CheckError(f"reset loop through {synchronizer}")
        graph = self.graph
        stops = set()
        for index, name in self.synchronizer_flops.items():
            if name == synchronizer:
                reset_pin = graph.liberty[graph.cells[index][1]].reset_pin
                stops |= self.stops(cell_pin_net(graph, index, reset_pin))
        result = frozenset(self.sources(stops, visiting + (synchronizer,)))
        self.synchronizer_sources[synchronizer] = result
        return result


SOURCE_ORDER = ("rst_n",)


def reset_label(sources):
    if not sources:
        return "none"
    ordered = [name for name in SOURCE_ORDER if name in sources]
    ordered += sorted(name for name in sources if name not in SOURCE_ORDER)
    return "+".join(ordered)


# Trace the combinational reach of the reset flops

def reach_sets(graph, source_bits):
    reach = dict(source_bits)
    order = []
    state = {}
    for start in range(len(graph.cells)):
        if start in state or not graph.is_combinational(start):
            continue
        stack = [(start, iter(graph.inputs(start)))]
        state[start] = 1
        while stack:
            index, pending = stack[-1]
            advanced = False
            for pin, nets in pending:
                driver = graph.driver.get(nets[0])
                if driver is None or driver[0] != "cell":
                    continue
                upstream = driver[1]
                if not graph.is_combinational(upstream):
                    continue
                mark = state.get(upstream)
                if mark == 1:
                    raise CheckError(f"combinational loop through {graph.cells[upstream][0]}")
                if mark is None:
                    state[upstream] = 1
                    stack.append((upstream, iter(graph.inputs(upstream))))
                    advanced = True
                    break
            if not advanced:
                state[index] = 2
                order.append(index)
                stack.pop()
    for index in order:
        inputs = graph.inputs(index)
        for output_pin, output_nets in graph.outputs(index):
            bits = 0
            for pin, nets in inputs:
                value = reach.get(nets[0], 0)
                if value and graph.sensitive(index, pin, output_pin):
                    bits |= value
            if bits:
                for net in output_nets:
                    if net >= 3:
                        reach[net] = bits
    return reach


# Read the reviewed table

def glob_pattern(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_reviewed(path):
    entries = []
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            unresolved = False
            if text.startswith("UNRESOLVED:"):
                unresolved = True
                text = text[len("UNRESOLVED:"):].strip()
            if " : " not in text:
                problems.append(f"{path}:{number}: no ' : ' before a reason")
                continue
            pattern, reason = text.split(" : ", 1)
            if not reason.strip():
                problems.append(f"{path}:{number}: empty reason")
                continue
            entries.append({"line": number, "pattern": pattern.strip(),
                            "regex": glob_pattern(pattern.strip()), "reason": reason.strip(),
                            "unresolved": unresolved, "matches": 0})
    return entries, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("reviewed", help="table of reviewed crossings")
    parser.add_argument("--top", default="petunia", help="top module")
    arguments = parser.parse_args()

    # Read the netlist and the cell libraries
    progress(f"reading {arguments.netlist}")
    modules = read_verilog(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"top module {arguments.top} is not in the netlist")
    used = {cell_type for module in modules.values()
            for cell_type, name, connections in module.instances if cell_type not in modules}
    liberty = {}
    for path in liberty_files(used):
        read_liberty(path, used, liberty)
    missing = sorted(used - set(liberty))
    if missing:
        raise CheckError(f"cells in no Liberty file: {' '.join(missing)}")
    for cell_type, info in liberty.items():
        if cell_type.startswith("RM_"):
            info.kind = "macro"
        if info.kind == "flop" and (info.clock_pin is None or info.data_pin is None):
            raise CheckError(f"flop {cell_type} has no clock or data pin in its Liberty")
        if info.kind == "flop" and info.preset_pin is not None:
            raise CheckError(f"flop {cell_type} has a preset, which is not handled")
    progress(f"read {len(modules)} modules and {len(liberty)} cell types")

    # Flatten the hierarchy
    design = flatten(modules, liberty, arguments.top)
    graph = Graph(design, liberty)
    graph.propagate_constants(FUNCTIONAL_CONSTANTS)
    flops = [index for index in range(len(graph.cells)) if graph.kind(index) == "flop"]
    macros = [index for index in range(len(graph.cells)) if graph.kind(index) == "macro"]
    latches = [index for index in range(len(graph.cells)) if graph.kind(index) == "latch"]
    progress(f"flattened {len(graph.cells)} cells: {len(flops)} flops, {len(macros)} macros,"
             f" {len(latches)} latches, {len(graph.values) - 2} constant nets in functional mode")

    # Find the clock domain of every flop
    clock_memo = {}
    domain_of = {}
    gates_of = {}
    problems = []
    for index in flops:
        info = liberty[graph.cells[index][1]]
        gates = set()
        roots = trace_clock(graph, cell_pin_net(graph, index, info.clock_pin), clock_memo, gates)
        if len(roots) != 1 or next(iter(roots)) not in CLOCK_PORTS:
            problems.append(f"{graph.cells[index][0]}: clock reaches {', '.join(sorted(roots))}")
            domain_of[index] = "+".join(sorted(roots))
        else:
            domain_of[index] = next(iter(roots))
        gates_of[index] = frozenset(gates)
    domain_counts = {}
    for domain in domain_of.values():
        domain_counts[domain] = domain_counts.get(domain, 0) + 1
    progress("clock domains: " + ", ".join(f"{domain} {count}" for domain, count in sorted(domain_counts.items())))

    # Find the reset of every flop
    tracer = ResetTracer(graph)
    reset_of = {}
    synchronizers_of = {}
    for index in flops:
        info = liberty[graph.cells[index][1]]
        stops = tracer.stops(cell_pin_net(graph, index, info.reset_pin)) if info.reset_pin else frozenset({("constant", "1")})
        if ("constant", "0") in stops:
            problems.append(f"{graph.cells[index][0]}: reset pin is held asserted")
        reset_of[index] = frozenset(tracer.sources(stops))
        synchronizers_of[index] = sorted(name for kind, name in stops if kind == "synchronizer")
        for kind, name in stops:
            if kind not in ("constant", "synchronizer", "port", "flop"):
                problems.append(f"{graph.cells[index][0]}: reset reaches {kind} {name}")
    print("Resets (assert sources, synchronizers, clock domain, flops):")
    reset_table = {}
    for index in flops:
        key = (reset_label(reset_of[index]), " ".join(synchronizers_of[index]) or "-", domain_of[index])
        reset_table[key] = reset_table.get(key, 0) + 1
    for (label, synchronizers, domain), count in sorted(reset_table.items()):
        print(f"  {label:58s} {synchronizers:70s} {domain:9s} {count:6d}")

    # Number the asynchronously reset flops by register group
    sources = [index for index in flops if reset_of[index]]
    sources.sort(key=lambda index: (domain_of[index], reset_label(reset_of[index]),
                                    register_group(graph.cells[index][0])))
    labels = {}
    label_masks = {}
    source_bits = {}
    for bit, index in enumerate(sources):
        label = (domain_of[index], reset_of[index], register_group(graph.cells[index][0]))
        labels.setdefault(label, []).append(bit)
        label_masks[label] = label_masks.get(label, 0) | (1 << bit)
        for output_pin, nets in graph.outputs(index):
            for net in nets:
                if net >= 3:
                    source_bits[net] = source_bits.get(net, 0) | (1 << bit)
    progress(f"{len(sources)} asynchronously reset flops in {len(labels)} register groups")

    # Find what each reset flop reaches through combinational logic
    reach = reach_sets(graph, source_bits)
    progress(f"traced combinational fan-out over {len(reach)} nets")

    # Collect the enables of every clock gate
    enable_bits = {}
    for index in range(len(graph.cells)):
        if graph.kind(index) == "icg":
            bits = 0
            for pin, nets in graph.inputs(index):
                if pin != "CLK":
                    bits |= reach.get(nets[0], 0)
            enable_bits[index] = bits

    # Pair sources with destinations of the same domain
    class_masks = {}
    crossings = {}
    for index in flops:
        domain = domain_of[index]
        destination_reset = reset_of[index]
        class_key = (domain, destination_reset)
        if class_key not in class_masks:
            mask = 0
            members = []
            for label, label_mask in label_masks.items():
                if label[0] == domain and label[1] - destination_reset:
                    mask |= label_mask
                    members.append(label)
            class_masks[class_key] = (mask, members)
        mask, members = class_masks[class_key]
        if not mask:
            continue
        info = liberty[graph.cells[index][1]]
        bits = reach.get(cell_pin_net(graph, index, info.data_pin), 0)
        for gate in gates_of[index]:
            bits |= enable_bits[gate]
        bits &= mask
        if not bits:
            continue
        destination_group = register_group(graph.cells[index][0])
        for label in members:
            count = bin(bits & label_masks[label]).count("1")
            if count:
                key = (reset_label(label[1]), reset_label(destination_reset), label[2], destination_group)
                entry = crossings.setdefault(key, {"pairs": 0, "destinations": 0, "domain": domain})
                entry["pairs"] += count
                entry["destinations"] += 1
    progress(f"found {sum(entry['pairs'] for entry in crossings.values())} crossings in {len(crossings)} groups")

    # Pair sources with memory inputs of the same domain, the clock gates of the macro's clocks included
    memory_inputs = {}
    for index in macros:
        name, cell_type, pins, parent = graph.cells[index]
        clock_domains = {}
        memory_pins = []
        for pin, nets in graph.inputs(index):
            if not pin.endswith("_CLK"):
                memory_pins.append((pin, [reach.get(net, 0) for net in nets]))
                continue
            gates = set()
            roots = trace_clock(graph, nets[0], clock_memo, gates)
            if len(roots) != 1 or next(iter(roots)) not in CLOCK_PORTS:
                problems.append(f"{name}.{pin}: clock reaches {', '.join(sorted(roots))}")
            clock_domains.setdefault(pin.split("_")[0], set()).update(roots)
            enable = 0
            for gate in gates:
                enable |= enable_bits[gate]
            memory_pins.append((f"{pin} clock gate", [enable]))
        for pin, pin_bits in memory_pins:
            domains = clock_domains.get(pin.split("_")[0], set())
            for bits in pin_bits:
                if not bits:
                    continue
                for label, label_mask in label_masks.items():
                    if label[0] not in domains:
                        continue
                    count = bin(bits & label_mask).count("1")
                    if count:
                        key = (reset_label(label[1]), register_group(name), pin, label[2])
                        memory_inputs[key] = memory_inputs.get(key, 0) + count

    # Print the groups
    print("Reset-domain crossings (source reset -> destination reset | source group -> destination group):")
    for key in sorted(crossings):
        entry = crossings[key]
        print(f"  {key[0]} -> {key[1]} | {key[2]} -> {key[3]}   [{entry['domain']},"
              f" {entry['pairs']} pairs, {entry['destinations']} destination flops]")
    print("Memory inputs from asynchronously reset flops (source reset | macro pin <- source group):")
    for key in sorted(memory_inputs):
        print(f"  {key[0]} | {key[1]}.{key[2]} <- {key[3]}   [{memory_inputs[key]} pairs]")

    # Hold the groups to the reviewed table
    entries, table_problems = read_reviewed(arguments.reviewed)
    failures = list(problems) + table_problems
    for key in sorted(crossings):
        text = f"{key[0]} -> {key[1]} | {key[2]} -> {key[3]}"
        matched = [entry for entry in entries if entry["regex"].match(text)]
        for entry in matched:
            entry["matches"] += 1
        if not matched:
            failures.append(f"crossing not reviewed: {text}")
        elif all(entry["unresolved"] for entry in matched):
            failures.append(f"crossing unresolved: {text}")
    for entry in entries:
        if entry["matches"] == 0:
            failures.append(f"{arguments.reviewed}:{entry['line']}: matches no crossing: {entry['pattern']}")
    unresolved = [entry for entry in entries if entry["unresolved"] and entry["matches"]]
    progress(f"{len(entries)} reviewed lines, {len(unresolved)} unresolved")
    for entry in unresolved:
        print(f"UNRESOLVED {entry['pattern']} : {entry['reason']}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"RESET CROSSINGS FAIL ({len(failures)} problems)")
        return 1
    print("RESET CROSSINGS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, IndexError, KeyError, ValueError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("RESET CROSSINGS FAIL")
        sys.exit(1)
