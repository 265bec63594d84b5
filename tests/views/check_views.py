"""Hand-off views read back"""

import argparse
import fnmatch
import hashlib
import re
import sys
import tomllib
from pathlib import Path


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def result(self, passed, name, detail):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {detail}"
        if not passed:
            self.failures += 1
        self.say(line)

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def close(self):
        verdict = "VIEWS PASS" if self.failures == 0 else f"VIEWS FAIL ({self.failures} failed)"
        self.say(verdict)
        Path(self.path).write_text("\n".join(self.lines) + "\n")


class Unparsed(Exception):
    pass


def expand_bus(name, msb, lsb):
    step = -1 if msb > lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Ports of the RTL top
def read_rtl_ports(path, design):
    text = Path(path).read_text()
    match = re.search(rf"module\s+{design}\s*\((.*?)\);", text, re.S)
    if not match:
        raise Unparsed(f"no module {design} header in {path}")
    ports = {}
    for item in match.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        found = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)", item)
        if not found:
            raise Unparsed(f"port declaration '{item}' in {path}")
        direction, msb, lsb, name = found.groups()
        names = expand_bus(name, int(msb), int(lsb)) if msb is not None else [name]
        for port in names:
            ports[port] = direction
    return ports


# Pad table: side, position, port or supply, direction and bond pad centre
def read_pad_table(path):
    pads = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("..") or re.fullmatch(r"[= ]+", line) or line.startswith("Side "):
            continue
        found = re.fullmatch(r"(North|South|East|West)\s+(\d+)\s+``([^`]+)``\s+(in|out|inout|power|ground)"
                             r"\s+\S+\s+\S+\s+(-?[\d.]+)\s+(-?[\d.]+)\s*", line)
        if not found:
            raise Unparsed(f"pad table line '{line}'")
        side, index, name, direction, x, y = found.groups()
        pads.append({"side": side.lower(), "index": int(index), "name": name, "direction": direction,
                     "x": float(x), "y": float(y)})
    if not pads:
        raise Unparsed(f"no pads in {path}")
    return pads


# Die outline of the routed layout, in microns
def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise Unparsed(f"no DIEAREA in {path}")


# LEF abstract: one macro with its pins, their ports and the obstructions
def read_lef(path, design):
    statements = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            statements.append(line)
    macro = None
    pin = None
    layer = None
    section = None
    for statement in statements:
        words = statement.rstrip(";").split()
        keyword = words[0]
        if section == "units":
            if keyword == "END" and words[1:] == ["UNITS"]:
                section = None
            elif keyword != "DATABASE":
                raise Unparsed(f"LEF units statement '{statement}'")
            continue
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if keyword == "UNITS":
            section = "units"
            continue
        if keyword == "MACRO":
            if macro is not None:
                raise Unparsed(f"second macro {words[1]} in {path}")
            macro = {"name": words[1], "pins": [], "obstructions": {}, "size": None, "class": None}
            continue
        if keyword == "END" and words[1:] == ["LIBRARY"] and section in (None, "done"):
            continue
        if macro is None:
            raise Unparsed(f"LEF statement '{statement}' outside the macro")
        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if section == "port":
                section = "pin"
                layer = None
            elif section == "pin" and name == pin["name"]:
                section = None
                pin = None
            elif section == "obs":
                section = None
                layer = None
            elif section is None and name == macro["name"]:
                section = "done"
            else:
                raise Unparsed(f"LEF '{statement}' in section {section}")
            continue
        if section is None:
            if keyword in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "ports": []}
                macro["pins"].append(pin)
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            else:
                raise Unparsed(f"LEF macro statement '{statement}'")
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "PROPERTY") or keyword.startswith("ANTENNA"):
                continue
            elif keyword == "PORT":
                pin["ports"].append([])
                section = "port"
            else:
                raise Unparsed(f"LEF pin statement '{statement}'")
        elif section == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                pin["ports"][-1].append((layer, *[float(value) for value in words[1:]]))
            else:
                raise Unparsed(f"LEF port statement '{statement}'")
        elif section == "obs":
            if keyword == "LAYER":
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif keyword == "RECT" and len(words) == 5 and layer:
                macro["obstructions"][layer].append(tuple(float(value) for value in words[1:]))
            else:
                raise Unparsed(f"LEF obstruction statement '{statement}'")
        else:
            raise Unparsed(f"LEF statement '{statement}' after the macro's end")
    if macro is None or macro["name"] != design:
        raise Unparsed(f"no macro {design} in {path}")
    if section != "done":
        raise Unparsed(f"macro {design} in {path} does not end")
    return macro


# Liberty: groups, simple and complex attributes
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+)')
    position = 0
    tokens = []
    while position < len(text):
        found = pattern.match(text, position)
        if not found:
            if text[position:].strip():
                raise Unparsed(f"Liberty text at '{text[position:position + 40]}'")
            break
        tokens.append(found.group(1))
        position = found.end()
    return tokens


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position >= len(tokens):
                raise Unparsed(f"Liberty statement {name} ends early")
            if tokens[position] == ":":
                position += 1
                parts = []
                while tokens[position] != ";":
                    parts.append(value(tokens[position]))
                    position += 1
                position += 1
                items.append({"kind": "simple", "name": name, "value": " ".join(parts)})
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children = group_body()
                    if tokens[position] != "}":
                        raise Unparsed(f"Liberty group {name} does not close")
                    position += 1
                    items.append({"kind": "group", "name": name, "args": args, "items": children})
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append({"kind": "complex", "name": name, "args": args})
            else:
                raise Unparsed(f"Liberty statement {name} followed by {tokens[position]}")
        return items

    items = group_body()
    if position != len(tokens):
        raise Unparsed("Liberty text after the last group")
    libraries = [item for item in items if item["kind"] == "group" and item["name"] == "library"]
    if len(libraries) != 1:
        raise Unparsed("not one library group")
    return libraries[0]


def attribute(group, name):
    for item in group["items"]:
        if item["kind"] == "simple" and item["name"] == name:
            return item["value"]
    return None


def groups(group, name):
    return [item for item in group["items"] if item["kind"] == "group" and item["name"] == name]


def complex_values(group, name):
    for item in group["items"]:
        if item["kind"] == "complex" and item["name"] == name:
            return item["args"]
    return None


def numbers(strings):
    return [[float(value) for value in row.split(",")] for row in strings]


class Table:
    def __init__(self, group, templates):
        name = group["args"][0] if group["args"] else "scalar"
        if name != "scalar" and name not in templates:
            raise Unparsed(f"table template {name}")
        template = templates.get(name, {})
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            variable = template.get(f"variable_{axis}")
            if variable is None:
                break
            index = complex_values(group, f"index_{axis}") or template.get(f"index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index)[0])
        rows = numbers(complex_values(group, "values"))
        self.values = rows if len(self.variables) == 2 else [value for row in rows for value in row]
        if len(self.variables) == 2 and (len(rows) != len(self.indices[0]) or len(rows[0]) != len(self.indices[1])):
            raise Unparsed(f"table {group['name']} does not match its indices")

    def at(self, **point):
        for variable in self.variables:
            if variable not in point:
                raise Unparsed(f"table variable {variable}")
        if not self.variables:
            return self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


ARC_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
    "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
    "combinational": ("combinational", None),
    "min_pulse_width": ("clock", None), "minimum_period": ("clock", None),
    "min_clock_tree_path": ("clock", None), "max_clock_tree_path": ("clock", None),
}


def read_liberty(path, design):
    library = parse_liberty(Path(path).read_text())
    templates = {}
    for template in groups(library, "lu_table_template"):
        entry = {}
        for axis in (1, 2):
            if attribute(template, f"variable_{axis}"):
                entry[f"variable_{axis}"] = attribute(template, f"variable_{axis}")
                entry[f"index_{axis}"] = complex_values(template, f"index_{axis}")
        templates[template["args"][0]] = entry
    cells = [cell for cell in groups(library, "cell") if cell["args"] == [design]]
    if len(cells) != 1:
        raise Unparsed(f"not one cell {design} in {path}")
    model = {
        "name": library["args"][0],
        "voltage": float(attribute(library, "nom_voltage")),
        "temperature": float(attribute(library, "nom_temperature")),
        "pins": {},
    }
    pins = groups(cells[0], "pin")
    for bus in groups(cells[0], "bus"):
        pins += groups(bus, "pin")
    for pin in pins:
        arcs = []
        for timing in groups(pin, "timing"):
            kind = attribute(timing, "timing_type") or "combinational"
            if kind not in ARC_TYPES:
                raise Unparsed(f"timing type {kind} on pin {pin['args'][0]} in {path}")
            tables = {}
            for table in timing["items"]:
                if table["kind"] == "group":
                    tables[table["name"]] = Table(table, templates)
            arcs.append({
                "type": kind,
                "check": ARC_TYPES[kind][0],
                "edge": ARC_TYPES[kind][1],
                "related": attribute(timing, "related_pin"),
                "early": attribute(timing, "sdf_cond") is not None,
                "tables": tables,
            })
        model["pins"][pin["args"][0]] = {
            "direction": attribute(pin, "direction"),
            "clock": attribute(pin, "clock") == "true",
            "tied": attribute(pin, "same_signal"),
            "arcs": arcs,
        }
    return model


# Constraints as the timer wrote them back
def sdc_words(text):
    words = []
    for token in re.findall(r"\[|\]|\{[^{}]*\}|[^\s\[\]{}]+", text):
        words.append(token[1:-1] if token.startswith("{") else token)
    return words


def objects(words, start):
    """Names inside the bracketed object list at words[start], and the index after it."""
    if words[start] != "[":
        return [words[start]], start + 1
    depth = 0
    names = []
    kind = None
    index = start
    while True:
        word = words[index]
        if word == "[":
            depth += 1
        elif word == "]":
            depth -= 1
            if depth == 0:
                return names, index + 1
        elif word in ("get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "list"):
            kind = word
        else:
            names.extend(f"{kind}:{name}" for name in word.split())
        index += 1


OBJECT_OPTIONS = ("-clock", "-source", "-master_clock", "-from", "-to", "-through")
VALUE_OPTIONS = ("-period", "-name", "-divide_by", "-multiply_by", "-waveform")
FLAG_OPTIONS = ("-setup", "-hold", "-pin_load", "-min", "-max", "-clock_fall", "-add_delay",
                "-ignore_clock_latency", "-early", "-late", "-cell_delay", "-net_delay", "-cell_check")


def read_sdc(path):
    text = Path(path).read_text().replace("\\\n", " ")
    sdc = {"clocks": {}, "inputs": {}, "outputs": {}, "cases": {}, "hold_false": set(),
           "max_delay_from": {}, "transitions": {}, "loads": {}, "derates": {"early": 1.0, "late": 1.0}}
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = sdc_words(line)
        command = words[0]
        options = {}
        values = []
        targets = []
        index = 1
        while index < len(words):
            word = words[index]
            if word in OBJECT_OPTIONS:
                options[word], index = objects(words, index + 1)
                continue
            if word in VALUE_OPTIONS:
                options[word] = words[index + 1]
                index += 2
                continue
            if word in FLAG_OPTIONS:
                options[word] = True
                index += 1
                continue
            if word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
                raise Unparsed(f"option {word} in '{line}'")
            if word == "[":
                names, index = objects(words, index)
                targets.extend(names)
                continue
            values.append(word)
            index += 1
        ports = [name.split(":", 1)[1] for name in targets if name.startswith("get_ports:")]
        if command in ("current_design", "set_propagated_clock"):
            continue
        if command == "set_timing_derate":
            if "-net_delay" in options and "-cell_delay" not in options:
                continue
            if "-cell_check" in options or len(values) != 1:
                raise Unparsed(f"derate '{line}'")
            sdc["derates"]["early" if "-early" in options else "late"] = float(values[0])
            continue
        if command == "create_clock":
            period = float(options["-period"])
            waveform = [float(value) for value in options.get("-waveform", f"0 {period / 2}").split()]
            sdc["clocks"][options["-name"]] = {"period": period, "waveform": waveform, "source": ports[0],
                                               "master": None}
        elif command == "create_generated_clock":
            master = options["-master_clock"][0].split(":", 1)[1]
            if options.get("-divide_by", "1") != "1" or "-multiply_by" in options:
                raise Unparsed(f"generated clock with a ratio: '{line}'")
            sdc["clocks"][options["-name"]] = {"period": None, "waveform": None, "source": ports[0],
                                               "master": master}
        elif command == "set_clock_uncertainty":
            continue
        elif command in ("set_input_delay", "set_output_delay"):
            clock = options["-clock"][0].split(":", 1)[1]
            bound = "max" if "-max" in options else "min" if "-min" in options else "both"
            edge = "fall" if "-clock_fall" in options else "rise"
            table = sdc["inputs"] if command == "set_input_delay" else sdc["outputs"]
            for port in ports:
                table.setdefault(port, []).append({"clock": clock, "edge": edge, "bound": bound,
                                                   "value": float(values[0])})
        elif command == "set_case_analysis":
            for port in ports:
                sdc["cases"][port] = values[0]
        elif command == "set_input_transition":
            for port in ports:
                sdc["transitions"][port] = float(values[0])
        elif command == "set_load":
            for port in ports:
                sdc["loads"][port] = float(values[0])
        elif command in ("set_false_path", "set_max_delay"):
            froms = options.get("-from", [])
            tos = options.get("-to", [])
            if "-through" in options:
                raise Unparsed(f"exception through pins: '{line}'")
            port_from = [name.split(":", 1)[1] for name in froms if name.startswith("get_ports:")]
            if any(not name.startswith(("get_ports:", "get_clocks:")) for name in froms + tos):
                raise Unparsed(f"exception on objects other than ports and clocks: '{line}'")
            if any(name.startswith("get_ports:") for name in tos):
                raise Unparsed(f"exception to a port: '{line}'")
            if command == "set_false_path":
                if "-hold" not in options or "-setup" in options:
                    raise Unparsed(f"false path that is not for hold alone: '{line}'")
                sdc["hold_false"].update(port_from)
            else:
                for port in port_from:
                    sdc["max_delay_from"][port] = float(values[0])
        elif command in ("set_max_fanout", "set_max_transition", "set_max_capacitance"):
            continue
        else:
            raise Unparsed(f"constraint '{command}' in {path}")
    return sdc


# Port budgets and clocks of the specification
def matches(entry, name, mode):
    names = entry_names(entry)
    if "modes" in entry and mode not in entry["modes"]:
        return False
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in names)


def clock_limit(limits, clock, mode, key):
    for entry in limits["timing"].get("clock", []):
        if matches(entry, clock, mode) and key in entry:
            return entry[key]
    raise Unparsed(f"no {key} for clock {clock} in mode {mode} in the limits")


def entry_names(entry):
    return entry["name"] if isinstance(entry["name"], list) else [entry["name"]]


def binding_entry(limits, port, mode, direction):
    for entry in limits["timing"].get("port", []):
        if matches(entry, port, mode) and (f"{direction}_ns" in entry or f"{direction}_pct" in entry):
            return entry
    return None


def port_budget(limits, port, mode, direction, clock):
    entry = binding_entry(limits, port, mode, direction)
    if entry is None:
        raise Unparsed(f"no {direction} budget for {port} in mode {mode} in the limits")
    if f"{direction}_ns" in entry:
        return entry[f"{direction}_ns"], f"{direction}_ns"
    period = clock_limit(limits, clock, mode, "period_ns")
    low, high = entry[f"{direction}_pct"]
    return [low * period / 100.0, high * period / 100.0], f"{direction}_pct {low:g}-{high:g}% of {period:g} ns"


def clock_edges(sdc, limits, mode, clock):
    """Source port, period and rise and fall times of a clock; a generated clock takes its master's."""
    entry = sdc["clocks"][clock]
    base = entry
    while base["master"] is not None:
        base = sdc["clocks"][base["master"]]
    period = clock_limit(limits, clock, mode, "period_ns")
    scale = period / base["period"]
    return {"source": base["source"], "port": entry["source"], "generated": entry["master"] is not None,
            "period": period, "rise": base["waveform"][0] * scale, "fall": base["waveform"][1] * scale}


def setup_capture(launch, capture, period):
    """First capture edge after the launch edge, as the timer pairs them for setup."""
    time = capture
    while time <= launch + 1e-9:
        time += period
    while time - period > launch + 1e-9:
        time -= period
    return time


def worst(arc, names, **point):
    found = [arc["tables"][name].at(**point) for name in names if name in arc["tables"]]
    if not found:
        raise Unparsed(f"arc {arc['type']} from {arc['related']} has none of {names}")
    return found


def check_model(report, label, model, sdc, limits, mode, corner, rtl_ports):
    """Check one timing model. Returns each port's state: timed, clock, held, or a reason why it
    has no arcs in this mode, which another mode must then make good."""
    voltage, temperature = corner_conditions(corner)
    report.result(abs(model["voltage"] - voltage) < 1e-6 and abs(model["temperature"] - temperature) < 1e-6,
                  f"{label} corner", f"library {model['name']} at {model['voltage']:g} V and "
                  f"{model['temperature']:g} C, corner {corner} at {voltage:g} V and {temperature:g} C")
    pins = model["pins"]
    missing = [port for port in rtl_ports if port not in pins]
    extra = [pin for pin in pins if pin not in rtl_ports]
    wrong = [port for port in rtl_ports if port in pins and pins[port]["direction"] != rtl_ports[port]]
    report.result(not missing and not extra and not wrong, f"{label} pins",
                  f"{len(pins)} pins, missing {missing or 'none'}, extra {extra or 'none'}, "
                  f"wrong direction {wrong or 'none'}")
    clock_ports = {entry["source"]: name for name, entry in sdc["clocks"].items() if entry["master"] is None}
    generated_ports = {entry["source"]: name for name, entry in sdc["clocks"].items() if entry["master"] is not None}
    states = {}
    for port in sorted(rtl_ports):
        pin = pins.get(port)
        if pin is None:
            continue
        name = f"{label} {port}"
        data_arcs = [arc for arc in pin["arcs"] if arc["check"] in ("setup", "hold", "output")]
        delays = sdc["inputs" if rtl_ports[port] == "input" else "outputs"].get(port, [])
        if port in sdc["cases"]:
            report.result(not data_arcs, name, f"held at {sdc['cases'][port]} by case analysis, "
                          f"{len(data_arcs)} data arcs")
            states[port] = "held"
        elif port in clock_ports:
            report.result(pin["clock"] and not data_arcs, name,
                          f"source of {clock_ports[port]}, clock pin {pin['clock']}, "
                          f"{len(pin['arcs'])} clock arcs")
            states[port] = "clock"
        elif port in generated_ports:
            check_forwarded(report, name, pin, sdc, limits, mode, generated_ports[port])
            states[port] = "clock"
        elif not data_arcs and pin["tied"] in ("0", "1"):
            states[port] = no_path(limits, port, mode, rtl_ports[port], f"the model ties it to {pin['tied']}")
        elif not data_arcs and delays:
            states[port] = no_path(limits, port, mode, rtl_ports[port], "no path from its delay in this mode")
        elif not data_arcs and port not in sdc["max_delay_from"]:
            states[port] = no_path(limits, port, mode, rtl_ports[port], "neither constrained nor a clock in this mode")
        elif rtl_ports[port] == "input":
            check_input(report, name, port, pin, sdc, limits, mode)
            states[port] = "timed"
        else:
            check_output(report, name, port, pin, pins, sdc, limits, mode)
            states[port] = "timed"
    return states


def no_path(limits, port, mode, direction, reason):
    """A port without arcs passes only under the general budget, and only if another mode times it."""
    entry = binding_entry(limits, port, mode, direction)
    general = entry is None or entry_names(entry) == ["*"]
    return {"reason": reason, "general": general}


def corner_conditions(corner):
    found = re.fullmatch(r"[a-z]+_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not found:
        raise Unparsed(f"corner name {corner}")
    whole, fraction, minus, temperature = found.groups()
    return float(f"{whole}.{fraction}"), -float(temperature) if minus else float(temperature)


def check_forwarded(report, name, pin, sdc, limits, mode, clock):
    edges = clock_edges(sdc, limits, mode, clock)
    arcs = [arc for arc in pin["arcs"] if arc["check"] == "combinational" and arc["related"] == edges["source"]]
    report.result(bool(arcs), name, f"forwarded clock {clock}, {len(arcs)} arcs from {edges['source']}")


def input_point(sdc, port, clock_port):
    return {"related_pin_transition": sdc["transitions"].get(clock_port, 0.0),
            "constrained_pin_transition": sdc["transitions"].get(port, 0.0)}


def check_input(report, name, port, pin, sdc, limits, mode):
    delays = sdc["inputs"].get(port, [])
    setup_arcs = [arc for arc in pin["arcs"] if arc["check"] == "setup"]
    hold_arcs = [arc for arc in pin["arcs"] if arc["check"] == "hold"]
    if not delays:
        check_asynchronous(report, name, port, setup_arcs, hold_arcs, sdc)
        return
    setups = []
    holds = []
    problems = []
    for clock in sorted({delay["clock"] for delay in delays}):
        edges = clock_edges(sdc, limits, mode, clock)
        budget, source = port_budget(limits, port, mode, "input", clock)
        setup_uncertainty = clock_limit(limits, clock, mode, "uncertainty_ns")[1]
        hold_uncertainty = clock_limit(limits, clock, mode, "uncertainty_ns")[0]
        launches = sorted({delay["edge"] for delay in delays if delay["clock"] == clock})
        clock_setup = [arc for arc in setup_arcs if arc["related"] == edges["source"]]
        clock_hold = [arc for arc in hold_arcs if arc["related"] == edges["source"]]
        if not clock_setup:
            problems.append(f"no setup arc to {edges['source']}")
        if not clock_hold and port not in sdc["hold_false"]:
            problems.append(f"no hold arc to {edges['source']}")
        point = input_point(sdc, port, edges["source"])
        period = edges["period"]
        for launch_edge in launches:
            launch = edges[launch_edge]
            for arc in clock_setup:
                capture = setup_capture(launch, edges[arc["edge"]], period)
                value = max(worst(arc, ["rise_constraint", "fall_constraint"], **point))
                slack = capture - launch - budget[1] - setup_uncertainty - value
                setups.append((slack, f"{clock} {launch_edge} to {arc['edge']}, {capture - launch:.3f} ns window, "
                               f"setup {value:.3f} ns, budget {budget[1]:g} ns ({source})"))
            for arc in clock_hold:
                capture = setup_capture(launch, edges[arc["edge"]], period) - period
                value = max(worst(arc, ["rise_constraint", "fall_constraint"], **point))
                slack = launch - capture + budget[0] - hold_uncertainty - value
                holds.append((slack, f"{clock} {launch_edge} to {arc['edge']}, hold {value:.3f} ns, "
                              f"budget {budget[0]:g} ns"))
    detail = describe(setups, holds, problems, port in sdc["hold_false"])
    report.result(not problems and all(slack >= 0 for slack, _ in setups + holds), name, detail)


# An input without a delay but with a bound from the pin, such as an asynchronous reset. Its setup
# arcs count from the clock pins, so each of them is at most the bound, which counts from the pin.
def check_asynchronous(report, name, port, setup_arcs, hold_arcs, sdc):
    bound = sdc["max_delay_from"][port]
    values = []
    for arc in setup_arcs:
        values += worst(arc, ["rise_constraint", "fall_constraint"], **input_point(sdc, port, arc["related"]))
    largest = max(values, default=0.0)
    problems = []
    if not setup_arcs:
        problems.append("no setup arc")
    if port in sdc["hold_false"] and hold_arcs:
        problems.append("hold arcs despite its hold false path")
    if port not in sdc["hold_false"] and not hold_arcs:
        problems.append("no hold arc")
    if largest > bound:
        problems.append("a setup arc over the bound")
    clocks = " ".join(sorted({arc["related"] for arc in setup_arcs}))
    hold = "none, as its hold false path asks" if port in sdc["hold_false"] else len(hold_arcs)
    report.result(not problems, name, f"asynchronous, at most {bound:g} ns from the pin; setup arcs to {clocks} "
                  f"up to {largest:.3f} ns; hold arcs {hold}{'; ' + ', '.join(problems) if problems else ''}")


# The models keep the mode's derates in their setup and hold arcs but leave them out of their
# clock-to-output and clock arcs, so those are derated here as the sign-off does. A model carries
# no credit for the clock path that launch and capture share, so margins against the forwarded
# DAC clock read lower here than in the sign-off.
def check_output(report, name, port, pin, pins, sdc, limits, mode):
    delays = sdc["outputs"].get(port, [])
    output_arcs = [arc for arc in pin["arcs"] if arc["check"] == "output"]
    if not delays:
        report.result(False, name, f"no output delay in mode {mode}, {len(output_arcs)} arcs")
        return
    setups = []
    holds = []
    problems = []
    for clock in sorted({delay["clock"] for delay in delays}):
        edges = clock_edges(sdc, limits, mode, clock)
        budget, source = port_budget(limits, port, mode, "output", clock)
        setup_uncertainty = clock_limit(limits, clock, mode, "uncertainty_ns")[1]
        hold_uncertainty = clock_limit(limits, clock, mode, "uncertainty_ns")[0]
        captures = sorted({delay["edge"] for delay in delays if delay["clock"] == clock})
        launch_arcs = [arc for arc in output_arcs if arc["related"] == edges["source"]]
        if not launch_arcs:
            problems.append(f"no clock-to-output arc from {edges['source']}")
        load = sdc["loads"].get(port, 0.0)
        point = {"input_net_transition": sdc["transitions"].get(edges["source"], 0.0),
                 "total_output_net_capacitance": load}
        period = edges["period"]
        for capture_edge in captures:
            early, late = 0.0, 0.0
            if edges["generated"]:
                early, late = forwarded_latency(pins, edges, capture_edge, sdc)
            for arc in launch_arcs:
                launch = edges[arc["edge"]]
                delays_of_arc = worst(arc, ["cell_rise", "cell_fall"], **point)
                delays_of_arc = [max(delays_of_arc) * sdc["derates"]["late"],
                                 min(delays_of_arc) * sdc["derates"]["early"]]
                capture = setup_capture(launch, edges[capture_edge], period)
                if not arc["early"] or not any(other["early"] for other in launch_arcs if other["edge"] == arc["edge"]):
                    slack = capture + early - budget[1] - setup_uncertainty - launch - max(delays_of_arc)
                    setups.append((slack, f"{clock} {arc['edge']} to {capture_edge}, {capture - launch:.3f} ns window, "
                                   f"clock to output {max(delays_of_arc):.3f} ns, latency {early:.3f} ns, "
                                   f"budget {budget[1]:g} ns ({source}), load {load:g} pF"))
                if arc["early"] or not any(other["early"] for other in launch_arcs if other["edge"] == arc["edge"]):
                    slack = launch + min(delays_of_arc) - (capture - period) - late - hold_uncertainty + budget[0]
                    holds.append((slack, f"{clock} {arc['edge']} to {capture_edge}, clock to output "
                                  f"{min(delays_of_arc):.3f} ns, latency {late:.3f} ns, budget {budget[0]:g} ns"))
    detail = describe(setups, holds, problems, False)
    report.result(not problems and setups and holds and all(slack >= 0 for slack, _ in setups + holds), name, detail)


def forwarded_latency(pins, edges, capture_edge, sdc):
    """Early and late delay from the master clock's pin to a forwarded clock's output pin."""
    pin = pins[edges["port"]]
    arcs = [arc for arc in pin["arcs"] if arc["check"] == "combinational" and arc["related"] == edges["source"]]
    if not arcs:
        raise Unparsed(f"no arc from {edges['source']} to the forwarded clock {edges['port']}")
    table = "cell_rise" if capture_edge == "rise" else "cell_fall"
    point = {"input_net_transition": sdc["transitions"].get(edges["source"], 0.0),
             "total_output_net_capacitance": sdc["loads"].get(edges["port"], 0.0)}
    early = [arc["tables"][table].at(**point) for arc in arcs if arc["early"] and table in arc["tables"]]
    late = [arc["tables"][table].at(**point) for arc in arcs if not arc["early"] and table in arc["tables"]]
    if not late:
        raise Unparsed(f"no {table} from {edges['source']} to {edges['port']}")
    return min(early or late) * sdc["derates"]["early"], max(late) * sdc["derates"]["late"]


def describe(setups, holds, problems, hold_false):
    parts = list(problems)
    if setups:
        slack, text = min(setups)
        parts.append(f"setup slack {slack:.3f} ns ({text})")
    if holds:
        slack, text = min(holds)
        parts.append(f"hold slack {slack:.3f} ns ({text})")
    elif hold_false:
        parts.append("no hold arc (hold false path)")
    return "; ".join(parts)


# Netlist: the top module's ports and its instances by cell
def read_netlist(path, design):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{design}\s*\(", text, re.M)
    if not start:
        raise Unparsed(f"no module {design} in {path}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                  body, re.M):
        for port in (expand_bus(name, int(msb), int(lsb)) if msb else [name]):
            ports[port] = direction
    instances = {}
    for cell, instance in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[instance] = cell
    return ports, instances


def read_spef_header(path):
    header = {}
    nets = 0
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\*(DESIGN|PROGRAM|C_UNIT|R_UNIT|T_UNIT)\s+(.*)', line)
            if found:
                header[found.group(1)] = found.group(2).strip().strip('"')
            if line.startswith("*D_NET"):
                nets += 1
    return header, nets


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def run(arguments, report):
    views = Path(arguments.views)
    design = arguments.design
    limits = tomllib.loads(Path(arguments.limits).read_text())
    rtl_ports = read_rtl_ports(arguments.rtl, design)
    pads = read_pad_table(arguments.pad_table)
    die = read_die(arguments.def_file)
    report.say(f"RTL: {len(rtl_ports)} ports; pad table: {len(pads)} pads; "
               f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um")

    # GDS
    gds = views / f"{design}.gds"
    same = digest(gds) == digest(arguments.gds)
    report.result(same, "gds", f"{gds} {'equals' if same else 'differs from'} {arguments.gds}")

    # Abstract against the pad table
    check_lef(report, views / f"{design}.lef", design, die, rtl_ports, pads, limits)

    # Netlists
    check_netlists(report, views, design, rtl_ports)

    # Constraints of each mode
    for mode in arguments.modes:
        text = (views / f"{design}_{mode}.sdc").read_text()
        sourced = [line for line in text.splitlines() if re.match(r"\s*source\s", line)]
        clocks = len(re.findall(r"^\s*create_(?:generated_)?clock\s", text, re.M))
        report.result(not sourced and clocks > 0, f"sdc {mode}",
                      f"{len(text.splitlines())} lines, {clocks} clocks, {len(sourced)} source lines left")
    for mode in arguments.model_modes:
        text = (views / "work" / f"{mode}.sdc").read_text()
        driving = [line for line in text.splitlines() if re.match(r"\s*set_driving_cell\s", line)]
        report.result(not driving, f"sdc {mode} for the models", f"{len(driving)} driving cell lines")

    # Extraction of each corner
    for corner in arguments.corners:
        spef = views / f"{design}_{corner}.spef"
        header, nets = read_spef_header(spef)
        signoff = Path(arguments.signoff_parasitics) / f"{corner}.spef"
        if signoff.exists() and digest(signoff) == digest(spef):
            origin = f"copy of {signoff}"
        else:
            origin = "the kit's nominal extraction, no equal sign-off extraction in the build"
        report.result(header.get("DESIGN") == design and nets > 0, f"spef {corner}",
                      f"design {header.get('DESIGN')}, {nets} nets, capacitance unit {header.get('C_UNIT')}, {origin}")

    # Timing models against the port budgets
    for corner in arguments.corners:
        states = {}
        for mode in arguments.model_modes:
            label = f"lib {mode} {corner}"
            model = read_liberty(views / f"{design}_{mode}_{corner}.lib", design)
            sdc = read_sdc(views / "work" / f"{mode}_{corner}.sdc")
            states[mode] = check_model(report, label, model, sdc, limits, mode, corner, rtl_ports)
        for mode in arguments.model_modes:
            for port, state in sorted(states[mode].items()):
                if isinstance(state, str):
                    continue
                elsewhere = [other for other in arguments.model_modes
                             if states[other].get(port) in ("timed", "clock")]
                report.result(state["general"] and bool(elsewhere), f"lib {mode} {corner} {port}",
                              f"{state['reason']}, under {'the general' if state['general'] else 'its own'} budget, "
                              f"timed in {' '.join(elsewhere) or 'no mode'}")
        static = [port for port in rtl_ports if all(states[mode].get(port) == "held" for mode in arguments.model_modes)]
        if static:
            report.say(f"NOTE lib {corner}: held by case analysis in every mode, so without arcs: {' '.join(static)}")


def check_lef(report, path, design, die, rtl_ports, pads, limits):
    macro = read_lef(path, design)
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"]
    report.result(size is not None and abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001, "lef outline",
                  f"class {macro['class']}, size {size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um")
    signal_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    tolerance = 0.5

    def inside(rect):
        return rect[1] >= -1e-6 and rect[2] >= -1e-6 and rect[3] <= width + 1e-6 and rect[4] <= height + 1e-6

    def position(rect):
        x = (rect[1] + rect[3]) / 2
        y = (rect[2] + rect[4]) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        return min(distances, key=distances.get), x, y

    def on_pad(rect, pad):
        x = (rect[1] + rect[3]) / 2
        y = (rect[2] + rect[4]) / 2
        return position(rect)[0] == pad["side"] and abs(x - pad["x"]) <= tolerance and abs(y - pad["y"]) <= tolerance

    names = [pin["name"] for pin in macro["pins"]]
    supply_names = sorted({pad["name"] for pad in pads if pad["name"] not in rtl_ports})
    table_ports = [pad["name"] for pad in pads if pad["name"] in rtl_ports]
    missing_pads = [port for port in rtl_ports if table_ports.count(port) != 1]
    report.result(not missing_pads and len(table_ports) == len(rtl_ports), "pad table",
                  f"{len(table_ports)} signal pads for {len(rtl_ports)} ports, ports without exactly one pad: "
                  f"{missing_pads or 'none'}, supplies {' '.join(supply_names)}")
    extra = sorted(set(names) - set(rtl_ports) - set(supply_names))
    report.result(not extra, "lef pin names", f"{len(names)} pins, not a port or supply: {extra or 'none'}")

    for port, direction in rtl_ports.items():
        found = [pin for pin in macro["pins"] if pin["name"] == port]
        name = f"lef {port}"
        if len(found) != 1:
            report.result(False, name, f"{len(found)} pins")
            continue
        pin = found[0]
        rects = [rect for shapes in pin["ports"] for rect in shapes]
        layers = sorted({rect[0] for rect in rects})
        pad = [entry for entry in pads if entry["name"] == port]
        problems = []
        if pin["direction"] != direction.upper():
            problems.append(f"direction {pin['direction']}")
        if len(pad) == 1 and pad[0]["direction"] != {"input": "in", "output": "out"}.get(direction, direction):
            problems.append(f"pad table direction {pad[0]['direction']}")
        if pin["use"] not in (None, "SIGNAL", "CLOCK"):
            problems.append(f"use {pin['use']}")
        if layers != [signal_layer]:
            problems.append(f"layers {' '.join(layers)}")
        if not all(inside(rect) for rect in rects):
            problems.append("a shape outside the outline")
        if len(pad) == 1 and not any(on_pad(rect, pad[0]) for rect in rects):
            problems.append(f"no shape on the bond pad of {pad[0]['side']} pad {pad[0]['index']}")
        if not rects:
            problems.append("no shape")
        where = ", ".join(f"{rect[0]} ({(rect[1] + rect[3]) / 2:g}, {(rect[2] + rect[4]) / 2:g})" for rect in rects)
        pad_text = (f"{pad[0]['side']} pad {pad[0]['index']} with its bond pad at ({pad[0]['x']:g}, {pad[0]['y']:g})"
                    if len(pad) == 1 else "no pad")
        report.result(not problems, name,
                      f"{direction} {where}, {pad_text}{'; ' + ', '.join(problems) if problems else ''}")

    for supply in supply_names:
        found = [pin for pin in macro["pins"] if pin["name"] == supply]
        name = f"lef {supply}"
        if len(found) != 1:
            report.result(False, name, f"{len(found)} pins")
            continue
        pin = found[0]
        rects = [rect for shapes in pin["ports"] for rect in shapes]
        supply_pads = [pad for pad in pads if pad["name"] == supply]
        problems = []
        kinds = {pad["direction"].upper() for pad in supply_pads}
        if kinds != {pin["use"]}:
            problems.append(f"use {pin['use']}, pad table {' '.join(sorted(kinds))}")
        if not all(inside(rect) for rect in rects):
            problems.append("a shape outside the outline")
        for pad in supply_pads:
            on = [rect for rect in rects if rect[0] == supply_layer and on_pad(rect, pad)
                  and abs((rect[3] - rect[1]) - (rect[4] - rect[2])) < 0.01]
            if len(on) != 1:
                problems.append(f"{len(on)} {supply_layer} shapes on the bond pad of {pad['side']} pad {pad['index']}")
        others = len(rects) - len(supply_pads)
        report.result(not problems and bool(supply_pads), name,
                      f"{pin['use']}, {len(supply_pads)} pads on {supply_layer} "
                      f"({', '.join(pad['side'] + ' ' + str(pad['index']) for pad in supply_pads)}), "
                      f"{others} further shapes"
                      f"{'; ' + ', '.join(problems) if problems else ''}")

    layers = sorted(macro["obstructions"])
    report.result(bool(layers), "lef obstructions", f"{sum(len(rects) for rects in macro['obstructions'].values())} "
                  f"shapes on {' '.join(layers) or 'no layer'}")


def check_netlists(report, views, design, rtl_ports):
    functional_ports, functional = read_netlist(views / f"{design}.v", design)
    physical_ports, physical = read_netlist(views / f"{design}_physical.v", design)
    report.result(functional_ports == rtl_ports, "netlist ports",
                  f"{len(functional_ports)} ports, {'as' if functional_ports == rtl_ports else 'unlike'} the RTL's")
    supplies = {port: direction for port, direction in physical_ports.items() if port not in rtl_ports}
    signal_ports = {port: direction for port, direction in physical_ports.items() if port in rtl_ports}
    report.result(signal_ports == rtl_ports and bool(supplies) and all(value == "inout" for value in supplies.values()),
                  "physical netlist ports", f"{len(signal_ports)} signal ports, supplies {' '.join(sorted(supplies))}")
    changed = [name for name, cell in functional.items() if physical.get(name) != cell]
    left_out = {}
    for name, cell in physical.items():
        if name not in functional:
            left_out[cell] = left_out.get(cell, 0) + 1
    mixed = sorted(cell for cell in left_out if cell in set(functional.values()))
    report.result(not changed and not mixed and bool(left_out), "netlists",
                  f"{len(functional)} functional and {len(physical)} physical instances; left out: "
                  + ", ".join(f"{count} {cell}" for cell, count in sorted(left_out.items()))
                  + f"; functional instances missing or changed in the physical netlist: {len(changed)}"
                  + f"; cells both kept and left out: {mixed or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--pad-table", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--signoff-parasitics", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--model-modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    report = Report(arguments.report)
    try:
        run(arguments, report)
    except (Unparsed, OSError, KeyError, ValueError, IndexError) as error:
        report.result(False, "unparsed", f"{type(error).__name__}: {error}")
    report.close()
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
