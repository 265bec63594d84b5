# Functional patch of a routed netlist

import argparse
import collections
import hashlib
import json
import re
import sys
import time

import numpy as np

WORDS = 32
LOG_EVERY = 20000


def progress(message):
    print(f"[cone_patch {time.strftime('%H:%M:%S')}] {message}", flush=True)


# Liberty: pin directions, output functions and sequential cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                next_open = text.find("{", index)
                next_close = text.find("}", index)
                if next_open != -1 and next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            body = text[start:index]
            sequential = bool(re.search(r'\b(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins, "library": path})
    return cells


def read_lef_directions(paths, cells):
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells.setdefault(macro, {"sequential": True, "pins": {}, "library": path})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                direction = words[1].lower()
                info = cells[macro]
                if pin not in info["pins"] or "sg13g2_stdcell" not in info["library"]:
                    function = info["pins"].get(pin, (None, None))[1]
                    info["pins"][pin] = (direction, function)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def compile_function(expression):
    """Liberty Boolean expression to a Python expression on the pin arrays."""
    text = expression.replace("'", " ")
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^&|()01]", text)
    out = []
    previous_operand = False
    for token in tokens:
        operand = token not in "!*+^&|()" or token in "01"
        if token in ("0", "1"):
            item = "ONES" if token == "1" else "ZEROS"
        elif token == "!":
            item = "~"
        elif token in "*&":
            item = "&"
        elif token in "+|":
            item = "|"
        elif token == "^":
            item = "^"
        elif token in "()":
            item = token
        else:
            item = f"p[{token!r}]"
        # Juxtaposition means AND
        if previous_operand and (operand or token in "(!"):
            out.append("&")
        out.append(item)
        previous_operand = operand or token == ")"
    return compile("".join(out), expression, "eval")


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;:.#=]")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []


def parse_verilog(path):
    tokens = tokens_of(open(path).read())
    modules = {}
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(clean(tokens[index + 1]))
        index += 2
        if tokens[index] == "(":
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    module.ports.append(clean(tokens[index]))
                index += 1
        index = tokens.index(";", index) + 1
        while tokens[index] != "endmodule":
            word = tokens[index]
            if word in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        name = clean(tokens[index])
                        if width:
                            module.widths[name] = width
                        if word != "wire":
                            module.directions[name] = word
                    index += 1
                index += 1
            elif word == "assign":
                end = tokens.index(";", index)
                statement = tokens[index + 1:end]
                equal = statement.index("=")
                module.instances.append(("assign", None, {"Y": statement[:equal], "A": statement[equal + 1:]}))
                index = end + 1
            else:
                cell = clean(word)
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    while True:
                        if tokens[index] == "(":
                            depth += 1
                        elif tokens[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    index += 1
                name = clean(tokens[index])
                index += 2
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = clean(tokens[index + 1])
                        index += 3
                        depth = 1
                        expression = []
                        while True:
                            if tokens[index] == "(":
                                depth += 1
                            elif tokens[index] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            expression.append(tokens[index])
                            index += 1
                        pins[pin] = expression
                    index += 1
                index += 1
                if tokens[index] == ";":
                    index += 1
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        index += 1
    return modules


def bits_of(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def expression_bits(module, expression):
    """Tokens of a connection to a list of bit names, most significant first."""
    bits = []
    index = 0
    if expression and expression[0] == "{":
        expression = expression[1:-1]
    while index < len(expression):
        token = expression[index]
        if token == ",":
            index += 1
            continue
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_xzXZ]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            bits += ["1'b1" if value >> bit & 1 else "1'b0" for bit in range(width - 1, -1, -1)]
            index += 1
            continue
        name = clean(token)
        if index + 1 < len(expression) and expression[index + 1] == "[":
            if expression[index + 3] == ":":
                high, low = int(expression[index + 2]), int(expression[index + 4])
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                bits.append(f"{name}[{expression[index + 2]}]")
                index += 4
            continue
        bits += bits_of(module, name)
        index += 1
    return bits


class Netlist:
    """Flat view: leaf instances with their pins' nets, nets with their pins."""

    def __init__(self, modules, top, liberty):
        self.liberty = liberty
        self.parent = {}
        self.names = {}
        self.cells = {}
        self.ports = {}
        self.top = modules[top]
        self.flatten(modules, self.top, "", {})
        self.finish()

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def net(self, name):
        if name not in self.parent:
            self.parent[name] = name
        return name

    def union(self, first, second):
        first, second = self.find(self.net(first)), self.find(self.net(second))
        if first != second:
            self.parent[second] = first

    def flatten(self, modules, module, prefix, bindings):
        def local(bit):
            if bit in ("1'b0", "1'b1"):
                return self.net(bit)
            if bit in bindings:
                return bindings[bit]
            return self.net(prefix + bit)

        for port in module.ports:
            for bit in bits_of(module, port):
                if not prefix:
                    self.ports[bit] = (module.directions.get(port), self.net(bit))
        for cell, name, pins in module.instances:
            if cell == "assign":
                left = expression_bits(module, pins["Y"])
                right = expression_bits(module, pins["A"])
                for target, source in zip(left, right):
                    self.union(local(source), local(target))
                continue
            if cell in modules:
                child = modules[cell]
                child_bindings = {}
                for pin, expression in pins.items():
                    if not expression:
                        continue
                    outer = expression_bits(module, expression)
                    inner = bits_of(child, pin)
                    for inner_bit, outer_bit in zip(inner[::-1], outer[::-1]):
                        child_bindings[inner_bit] = local(outer_bit)
                self.flatten(modules, child, prefix + name + "/", child_bindings)
                continue
            connections = {}
            for pin, expression in pins.items():
                bits = expression_bits(module, expression) if expression else []
                if len(bits) == 1 and not expression[0] == "{":
                    connections[pin] = local(bits[0])
                else:
                    for position, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - position}]"] = local(bit)
            self.cells[prefix + name] = (cell, connections)

    def finish(self):
        self.net_of = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in self.cells.items():
            pins = self.liberty.get(cell, {}).get("pins", {})
            for pin, net in connections.items():
                root = self.find(net)
                self.net_of[(name, pin)] = root
                direction = pins.get(pin, ("input", None))[0]
                if direction == "output":
                    self.driver[root] = (name, pin)
                else:
                    self.loads[root].append((name, pin))
        for bit, (direction, net) in self.ports.items():
            root = self.find(net)
            if direction == "input":
                self.driver.setdefault(root, ("<port>", bit))
            else:
                self.loads[root].append(("<port>", bit))
        self.net_names = collections.defaultdict(list)
        for name in self.parent:
            self.net_names[self.find(name)].append(name)


# Simulation with cut points at registers, latches, clock gates, memories and pads

def combinational(liberty, cell):
    info = liberty.get(cell)
    if info is None or info["sequential"]:
        return False
    outputs = [pin for pin, (direction, _) in info["pins"].items() if direction == "output"]
    if not outputs:
        return False
    return all(info["pins"][pin][1] is not None or cell.startswith("sg13g2_tie") for pin in outputs) \
        and "sg13g2_stdcell" in info["library"]


# Pattern biases: long runs of ones and zeros reach the upper bits of adders and counters
BIAS_CYCLE = np.array([0.5, 0.5, 0.5, 0.5, 0.85, 0.15, 0.97, 0.03])
WEIGHTS = (np.uint64(1) << np.arange(64, dtype=np.uint64))
WITNESSES = {}


def set_witnesses(witnesses):
    """Give each witness a pattern at every bias, its listed cut points fixed."""
    global WORDS
    slots = len(witnesses) * len(BIAS_CYCLE)
    WORDS = max(32, 16 + (slots + 63) // 64)
    for number, witness in enumerate(witnesses):
        for name, value in witness.items():
            slots_of = WITNESSES.setdefault(name, {})
            for variant in range(len(BIAS_CYCLE)):
                slots_of[16 * 64 + number * len(BIAS_CYCLE) + variant] = value


def seeded(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    bits = np.random.default_rng(seed).random(WORDS * 64) < np.resize(BIAS_CYCLE, WORDS * 64)
    for slot, value in WITNESSES.get(name, {}).items():
        bits[slot] = bool(value)
    return (bits.reshape(WORDS, 64).astype(np.uint64) * WEIGHTS).sum(axis=1, dtype=np.uint64)


def simulate(netlist, label):
    liberty = netlist.liberty
    zeros = np.zeros(WORDS, dtype=np.uint64)
    ones = ~zeros
    values = {}
    values[netlist.find(netlist.net("1'b0"))] = zeros
    values[netlist.find(netlist.net("1'b1"))] = ones
    compiled = {}
    waiting = collections.defaultdict(list)
    pending = {}
    ready = []
    gates = {}
    for name, (cell, connections) in netlist.cells.items():
        if combinational(liberty, cell):
            inputs = [netlist.net_of[(name, pin)] for pin in connections
                      if liberty[cell]["pins"].get(pin, ("input",))[0] != "output"]
            gates[name] = inputs
        else:
            for pin in connections:
                if liberty.get(cell, {}).get("pins", {}).get(pin, ("input",))[0] == "output":
                    values[netlist.net_of[(name, pin)]] = seeded(f"{name}/{pin}")
    for bit, (direction, net) in netlist.ports.items():
        if direction == "input":
            values[netlist.find(net)] = seeded(f"<port>/{bit}")

    # Levelize the gates and evaluate them in order
    for name, inputs in gates.items():
        missing = {net for net in inputs if net not in values}
        pending[name] = len(missing)
        for net in missing:
            waiting[net].append(name)
        if not missing:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        cell, connections = netlist.cells[name]
        pins = liberty[cell]["pins"]
        arrays = {pin: values.get(netlist.net_of[(name, pin)], zeros) for pin in connections
                  if pins.get(pin, ("input",))[0] != "output"}
        for pin, (direction, function) in pins.items():
            if direction != "output" or (name, pin) not in netlist.net_of:
                continue
            if cell.startswith("sg13g2_tiehi"):
                result = ones
            elif cell.startswith("sg13g2_tielo"):
                result = zeros
            else:
                key = (cell, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                result = eval(compiled[key], {"p": arrays, "ONES": ones, "ZEROS": zeros})
            net = netlist.net_of[(name, pin)]
            values[net] = result
            for follower in waiting.pop(net, []):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        done += 1
        if done % LOG_EVERY == 0:
            progress(f"{label}: {done} of {len(gates)} gates evaluated")
    stuck = [name for name, left in pending.items() if left]
    if stuck:
        undriven = {net for name in stuck for net in gates[name] if net not in values and net not in netlist.driver}
        if undriven:
            progress(f"{label}: {len(undriven)} undriven nets read as 0, for example "
                     f"{sorted(netlist.net_names[net][0] for net in undriven)[:4]}")
            for net in undriven:
                values[net] = zeros
            return simulate_rest(netlist, values, gates, compiled, label)
        raise SystemExit(f"FAIL {label}: {len(stuck)} gates on a combinational loop, for example {stuck[:3]}")
    progress(f"{label}: {len(gates)} gates and {len(values)} nets simulated over {WORDS * 64} patterns")
    return values


def simulate_rest(netlist, values, gates, compiled, label):
    liberty = netlist.liberty
    zeros = np.zeros(WORDS, dtype=np.uint64)
    ones = ~zeros
    remaining = [name for name in gates if any(netlist.net_of[(name, pin)] not in values
                 for pin in netlist.cells[name][1] if liberty[netlist.cells[name][0]]["pins"].get(pin, ("input",))[0] == "output")]
    changed = True
    while remaining and changed:
        changed = False
        later = []
        for name in remaining:
            cell, connections = netlist.cells[name]
            pins = liberty[cell]["pins"]
            if any(net not in values for net in gates[name]):
                later.append(name)
                continue
            arrays = {pin: values[netlist.net_of[(name, pin)]] for pin in connections
                      if pins.get(pin, ("input",))[0] != "output"}
            for pin, (direction, function) in pins.items():
                if direction != "output" or (name, pin) not in netlist.net_of:
                    continue
                key = (cell, pin)
                if cell.startswith("sg13g2_tiehi"):
                    result = ones
                elif cell.startswith("sg13g2_tielo"):
                    result = zeros
                else:
                    if key not in compiled:
                        compiled[key] = compile_function(function)
                    result = eval(compiled[key], {"p": arrays, "ONES": ones, "ZEROS": zeros})
                values[netlist.net_of[(name, pin)]] = result
            changed = True
        remaining = later
    if remaining:
        raise SystemExit(f"FAIL {label}: {len(remaining)} gates on a combinational loop, for example {remaining[:3]}")
    return values


def signature(array):
    return array.tobytes()


# Patch

def read_positions(def_path):
    positions = {}
    inside = False
    scale = 1000.0
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    positions[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return positions


def main():
    parser = argparse.ArgumentParser(description="Carry the changed register cones of a new netlist into a routed one.")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--top", default="petunia")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="views whose pin directions the Liberty lacks")
    parser.add_argument("--changed", help="pins that change function beyond those that simulation finds, one 'instance pin' a line")
    parser.add_argument("--witnesses", action="append", default=[],
                        help="JSON lists of patterns that tell the netlists apart, each a map of 'instance/pin' to 0 or 1")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="edit script for the routed database")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rewired", required=True, help="pins rewired, one 'instance pin' a line")
    arguments = parser.parse_args()

    witnesses = [witness for path in arguments.witnesses for witness in json.load(open(path))]
    set_witnesses(witnesses)
    progress(f"{len(witnesses)} witnesses, {WORDS * 64} patterns")
    progress("reading the Liberty views")
    liberty = read_liberty(arguments.lib)
    read_lef_directions(arguments.lef, liberty)
    progress(f"reading {arguments.routed}")
    routed = Netlist(parse_verilog(arguments.routed), arguments.top, liberty)
    progress(f"reading {arguments.new}")
    new = Netlist(parse_verilog(arguments.new), arguments.top, liberty)
    progress(f"routed netlist {len(routed.cells)} cells, new netlist {len(new.cells)} cells")

    # Cut points of the new netlist must exist in the routed one
    cut_cells = [name for name, (cell, _) in new.cells.items() if not combinational(liberty, cell)]
    missing = [name for name in cut_cells if name not in routed.cells]
    if missing:
        raise SystemExit(f"FAIL {len(missing)} registers, memories or pads of the new netlist are not in the routed one, "
                         f"for example {missing[:5]}")

    routed_values = simulate(routed, "routed")
    new_values = simulate(new, "new")

    # Endpoints whose function changed, as the equivalence check lists them
    listed = set()
    for line in open(arguments.changed) if arguments.changed else []:
        words = line.split()
        if words and not words[0].startswith("#"):
            listed.add((words[0], words[1]))
    changed = []
    compared = 0
    for name in cut_cells:
        cell, connections = new.cells[name]
        pins = liberty.get(cell, {}).get("pins", {})
        for pin in connections:
            if pins.get(pin, ("input",))[0] != "input":
                continue
            new_net = new.net_of[(name, pin)]
            routed_net = routed.net_of.get((name, pin))
            if routed_net is None:
                raise SystemExit(f"FAIL pin {name}/{pin} of the new netlist is not connected in the routed one")
            compared += 1
            if new_net not in new_values or routed_net not in routed_values:
                raise SystemExit(f"FAIL pin {name}/{pin} reads an undriven net")
            differs = signature(new_values[new_net]) != signature(routed_values[routed_net])
            if differs or (name, pin) in listed:
                changed.append((name, pin))
    for bit, (direction, net) in new.ports.items():
        if direction != "output":
            continue
        compared += 1
        new_array = new_values.get(new.find(net))
        routed_array = routed_values.get(routed.find(routed.ports[bit][1]))
        if new_array is None and routed_array is None:
            continue
        if new_array is None or routed_array is None or signature(new_array) != signature(routed_array):
            raise SystemExit(f"FAIL output port {bit} changes function; the patch handles register and macro pins only")
    unknown = listed - set(changed)
    if unknown:
        raise SystemExit(f"FAIL {len(unknown)} listed pins are no input of a register, memory or pad, for example {sorted(unknown)[:3]}")
    progress(f"{len(changed)} of {compared} endpoint pins change function")

    # Routed nets by function, never a constant
    by_signature = collections.defaultdict(list)
    zeros = np.zeros(WORDS, dtype=np.uint64)
    constants = {signature(zeros), signature(~zeros)}
    for net, array in routed_values.items():
        key = signature(array)
        if key not in constants and net in routed.driver:
            by_signature[key].append(net)
    positions = read_positions(arguments.routed_def)

    def nearest(candidates, place):
        def distance(net):
            driver = routed.driver[net][0]
            x, y = positions.get(driver, place)
            return abs(x - place[0]) + abs(y - place[1])
        return min(candidates, key=lambda net: (distance(net), net))

    # Copy each changed endpoint's cone, down to nets the routed netlist already has
    copies = {}
    new_nets = {}
    reused = {}
    counter = [0]

    def resolve(net, place):
        key = signature(new_values[net])
        if key in by_signature:
            chosen = nearest(by_signature[key], place)
            reused[chosen] = True
            return ("routed", chosen)
        if net in new_nets:
            return ("new", new_nets[net])
        driver = new.driver.get(net)
        if driver is None or driver[0] == "<port>" or not combinational(liberty, new.cells[driver[0]][0]):
            raise SystemExit(f"FAIL net {new.net_names[net][:1]} has no routed match and no gate to copy")
        gate = driver[0]
        cell, connections = new.cells[gate]
        counter[0] += 1
        copy_name = f"{arguments.prefix}_{counter[0]}"
        net_name = f"{arguments.prefix}_net_{counter[0]}"
        new_nets[net] = net_name
        pins = {}
        for pin, pin_net in connections.items():
            if liberty[cell]["pins"].get(pin, ("input",))[0] == "output":
                if new.net_of[(gate, pin)] == net:
                    pins[pin] = ("new", net_name)
            else:
                pins[pin] = resolve(new.net_of[(gate, pin)], place)
        copies[copy_name] = {"cell": cell, "source": gate, "pins": pins, "place": place}
        return ("new", net_name)

    rewired = []
    for name, pin in changed:
        place = positions.get(name, (0.0, 0.0))
        target = resolve(new.net_of[(name, pin)], place)
        rewired.append((name, pin, routed.net_of[(name, pin)], target))
    progress(f"{len(copies)} gates copied, {len(reused)} routed nets reused as inputs")

    # Sweep the gates that no longer drive anything
    loads = {net: set(pins) for net, pins in routed.loads.items()}
    for name, pin, old_net, _ in rewired:
        loads[old_net].discard((name, pin))
    for net in reused:
        loads.setdefault(net, set()).add(("<copy>", "input"))
    removed = []
    removed_set = set()
    queue = [old_net for _, _, old_net, _ in rewired]
    while queue:
        net = queue.pop()
        real = {load for load in loads.get(net, set())
                if load[0] not in removed_set and not routed.cells.get(load[0], ("",))[0].startswith("sg13g2_antenna")}
        if real:
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "<port>" or driver[0] in removed_set:
            continue
        cell = routed.cells[driver[0]][0]
        if not combinational(liberty, cell):
            continue
        outputs = [routed.find(pin_net) for pin, pin_net in routed.cells[driver[0]][1].items()
                   if liberty[cell]["pins"].get(pin, ("input",))[0] == "output"]
        if any(other != net and any(load[0] not in removed_set for load in loads.get(other, set()))
               for other in outputs):
            continue
        removed.append(driver[0])
        removed_set.add(driver[0])
        for load in sorted(loads.get(net, set())):
            if routed.cells.get(load[0], ("",))[0].startswith("sg13g2_antenna") and load[0] not in removed_set:
                removed.append(load[0])
                removed_set.add(load[0])
        for pin, pin_net in routed.cells[driver[0]][1].items():
            if liberty[cell]["pins"].get(pin, ("input",))[0] != "output":
                root = routed.find(pin_net)
                loads[root].discard((driver[0], pin))
                queue.append(root)
    progress(f"{len(removed)} routed cells swept")

    # Edit script
    def tcl_name(name):
        return "{" + name + "}"

    def driver_net(net):
        driver = routed.driver[net]
        return f"[eco_driven {tcl_name(driver[0])} {driver[1]}]"

    lines = [
        "# generated by eco/flow/cone_patch.py",
        f"# {len(changed)} endpoint pins rewired, {len(copies)} cells added, {len(removed)} cells removed",
        "set eco_block [ord::get_db_block]",
        "set eco_touched [dict create]",
        "proc eco_inst {name} {",
        "    set inst [$::eco_block findInst $name]",
        "    if {$inst eq \"NULL\"} { error \"no instance $name\" }",
        "    return $inst",
        "}",
        "proc eco_driven {name pin} {",
        "    set net [[[eco_inst $name] findITerm $pin] getNet]",
        "    if {$net eq \"NULL\"} { error \"no net on $name/$pin\" }",
        "    return $net",
        "}",
        "proc eco_connect {inst pin net} {",
        "    set iterm [$inst findITerm $pin]",
        "    if {$iterm eq \"NULL\"} { error \"no pin [$inst getName]/$pin\" }",
        "    set old [$iterm getNet]",
        "    if {$old ne \"NULL\"} {",
        "        dict set ::eco_touched [$old getName] 1",
        "        $iterm disconnect",
        "    }",
        "    $iterm connect $net",
        "    dict set ::eco_touched [$net getName] 1",
        "}",
        "proc eco_remove {name} {",
        "    set inst [eco_inst $name]",
        "    foreach iterm [$inst getITerms] {",
        "        set net [$iterm getNet]",
        "        if {$net ne \"NULL\" && [$net getSigType] eq \"SIGNAL\"} {",
        "            dict set ::eco_touched [$net getName] 1",
        "        }",
        "    }",
        "    odb::dbInst_destroy $inst",
        "}",
        "",
        "# Create the new nets",
    ]
    for net_name in sorted(set(new_nets.values())):
        lines.append(f"odb::dbNet_create $eco_block {tcl_name(net_name)}")
    lines += ["", "# Create the copied cells"]
    for copy_name, copy in copies.items():
        lines.append(f"set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster {copy['cell']}] {tcl_name(copy_name)}]")
        for pin, (kind, net) in copy["pins"].items():
            target = driver_net(net) if kind == "routed" else f"[$eco_block findNet {tcl_name(net)}]"
            lines.append(f"eco_connect $inst {pin} {target}")
    lines += ["", "# Rewire the changed endpoints"]
    for name, pin, old_net, (kind, net) in rewired:
        target = driver_net(net) if kind == "routed" else f"[$eco_block findNet {tcl_name(net)}]"
        lines.append(f"eco_connect [eco_inst {tcl_name(name)}] {pin} {target}")
    lines += ["", "# Remove the dead gates"]
    for name in removed:
        lines.append(f"eco_remove {tcl_name(name)}")
    lines += [
        "",
        "# Destroy the nets left without pins, and list the nets whose pins changed",
        "set eco_nets {}",
        "foreach name [lsort [dict keys $eco_touched]] {",
        "    set net [$eco_block findNet $name]",
        "    if {$net eq \"NULL\"} { continue }",
        "    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {",
        "        odb::dbNet_destroy $net",
        "    } else {",
        "        lappend eco_nets $name",
        "    }",
        "}",
    ]
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    report = {
        "endpoints_compared": compared,
        "endpoints_changed": [f"{name}/{pin}" for name, pin in changed],
        "cells_added": {name: {"cell": copy["cell"], "source": copy["source"], "place": copy["place"]}
                        for name, copy in copies.items()},
        "cells_removed": {name: routed.cells[name][0] for name in removed},
        "routed_nets_reused": len(reused),
    }
    json.dump(report, open(arguments.report, "w"), indent=1)
    with open(arguments.rewired, "w") as stream:
        for name, pin in changed:
            stream.write(f"{name} {pin}\n")
    cell_counts = collections.Counter(copy["cell"] for copy in copies.values())
    progress(f"PASS patch: {len(changed)} endpoints rewired, {len(copies)} cells added "
             f"({', '.join(f'{count} {cell}' for cell, count in cell_counts.most_common(6))}), {len(removed)} removed")


if __name__ == "__main__":
    main()
