# Scan chain trace

import argparse
import re
import sys

# Kit cells by role
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
AND_GATE = re.compile(r"^sg13g2_and2_\d+$")

# Flops that a shift must not turn into a reset
SYNCHRONIZER = re.compile(r"/u_stage[12]$")
SOFT_RESET = re.compile(r"/u_spi_regs/(core|conv)_reset(\$\S*)?$")

# Netlist statements
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign")


# Give a net's text one form, with an escaped name closed by a space, or empty for a constant
def normal(net):
    net = net.strip()
    if not net or re.match(r"^\d+'[bhd]", net):
        return ""
    if net.startswith("\\"):
        head, _, index = net.partition(" ")
        return head + " " + index.strip()
    return net


# Write a net as a hierarchical reference into the device under test
def reference(net):
    closing = " " if net.startswith("\\") and "[" not in net.split(" ")[-1] else ""
    return "dut." + net.rstrip() + closing


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, body = match.groups()
            name = name.strip()
            connections = {}
            for pin, net in CONNECTION.findall(body):
                if normal(net):
                    connections[pin] = normal(net)
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or (cell.startswith("sg13g2_IOPadOut") and pin == "pad"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # Find the pad on a port, through the port's loads and driver
    def pad(self, port):
        for name, _ in self.loads.get(port, []) + [self.drivers.get(port, ("", ""))]:
            if self.cells.get(name, "").startswith("sg13g2_IOPad"):
                return name
        sys.exit(f"FAIL no pad on port {port}")

    # Tell whether a net comes from the test mode pad through buffers alone, so that it stands
    # at 1 while the chains shift
    def from_test_mode(self, net):
        while net in self.drivers:
            driver, _ = self.drivers[net]
            cell = self.cells[driver]
            if cell.startswith("sg13g2_IOPadIn"):
                return driver == self.test_mode_pad
            if not PASS_THROUGH.match(cell):
                return False
            net = self.pins[driver]["A"]
        return False

    # Find the scan data pins and the chain's output pad that a net reaches through buffers,
    # inverters and the output gates that test mode opens, with the polarity at each
    def scan_loads(self, net, out_pad, inverted, seen):
        if net in seen:
            return []
        seen.add(net)
        found = []
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append((name, inverted))
            elif name == out_pad and pin == "c2p":
                found.append((name, inverted))
            elif AND_GATE.match(cell) and pin == "A" and self.from_test_mode(self.pins[name].get("B")):
                found += self.scan_loads(self.pins[name]["X"], out_pad, inverted, seen)
            elif PASS_THROUGH.match(cell) or INVERTER.match(cell):
                out = self.pins[name].get("X") or self.pins[name].get("Y")
                if out:
                    found += self.scan_loads(out, out_pad, inverted ^ bool(INVERTER.match(cell)), seen)
        return found

    # Tell whether a flop's clock passes an odd number of inverters on its way from the source
    def clock_inverted(self, name):
        net = self.pins[name].get("CLK")
        inverted = False
        while net in self.drivers:
            driver, _ = self.drivers[net]
            cell = self.cells[driver]
            if INVERTER.match(cell):
                inverted = not inverted
            elif not PASS_THROUGH.match(cell):
                break
            net = self.pins[driver]["A"]
        return inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include")
    arguments = parser.parse_args()

    print(f"Reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    netlist.test_mode_pad = netlist.pad("test_mode")
    flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    chain_count = sum(1 for net in netlist.loads if re.match(r"^scan_in\[\d+\]$", net))
    print(f"{len(netlist.cells)} instances, {len(flops)} scan flops, {chain_count} scan inputs")

    # Follow each chain from its input pad to its output pad
    chains = []
    failures = []
    visited = set()
    for chain in range(chain_count):
        net = netlist.pins[netlist.pad(f"scan_in[{chain}]")]["p2c"]
        out_pad = netlist.pad(f"scan_out[{chain}]")
        members = []
        inverted = False
        while True:
            found = netlist.scan_loads(net, out_pad, inverted, set())
            if len(found) != 1:
                names = [name.lstrip("\\") for name, _ in found]
                failures.append(f"chain {chain} forks or stops after {len(members)} flops, at {names}")
                break
            name, inverted = found[0]
            if name == out_pad:
                break
            if name in visited:
                failures.append(f"chain {chain} meets {name.lstrip(chr(92))} a second time")
                break
            visited.add(name)
            members.append((name, inverted, netlist.clock_inverted(name)))
            net = netlist.pins[name]["Q"]
        chains.append((members, inverted))
        falling = sum(1 for member in members if member[2])
        polarity = "inverted" if inverted else "true"
        print(f"Chain {chain}: {len(members)} flops, {falling} on the falling edge, output {polarity}")

    # Every scan flop lies on a chain
    missing = sorted(set(flops) - visited)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, for example {[name.lstrip(chr(92)) for name in missing[:3]]}")

    # Hold synchronizer stages at 0 and the soft-reset bits at 1 in one pattern, the reverse in another
    held = []
    for chain, (members, _) in enumerate(chains):
        for position, (name, inverted, _) in enumerate(members):
            if SYNCHRONIZER.search(name):
                held.append((chain, position, inverted, 0, name))
            elif SOFT_RESET.search(name):
                held.append((chain, position, inverted, 1, name))
    synchronizers = sum(1 for entry in held if entry[3] == 0)
    soft_resets = sum(1 for entry in held if entry[3] == 1)
    print(f"{synchronizers} synchronizer flops and {soft_resets} soft-reset flops to hold")
    if synchronizers == 0 or soft_resets != 2:
        failures.append(f"{synchronizers} synchronizer flops and {soft_resets} soft-reset flops on the chains, expected some and 2")

    # Watch the reset pin of every flop, tie cells aside
    resets = set()
    for name in flops:
        net = netlist.pins[name].get("RESET_B")
        driver = netlist.drivers.get(net, ("", ""))[0]
        if net and not netlist.cells.get(driver, "").startswith("sg13g2_tie"):
            resets.add(net)
    resets = sorted(resets)
    print(f"{len(resets)} reset nets to watch")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)

    # Write the chains as testbench constants, and the held flops and reset nets as references
    def values(items):
        return "'{" + ", ".join(str(item) for item in items) + "}"

    def names(items):
        return "'{" + ", ".join('"' + item.strip().lstrip("\\") + '"' for item in items) + "}"

    lines = [
        f"// Generated by tests/scan/scan_chains.py from {arguments.netlist}",
        f"localparam int CHAINS = {chain_count};",
        f"localparam int LENGTH [CHAINS] = {values(len(members) for members, _ in chains)};",
        f"localparam bit OUTPUT_INVERTED [CHAINS] = {values(int(inverted) for _, inverted in chains)};",
        f"localparam int HELD = {len(held)};",
        f"localparam int HELD_CHAIN [HELD] = {values(entry[0] for entry in held)};",
        f"localparam int HELD_POSITION [HELD] = {values(entry[1] for entry in held)};",
        f"localparam bit HELD_INVERTED [HELD] = {values(int(entry[2]) for entry in held)};",
        f"localparam bit HELD_SOFT_RESET [HELD] = {values(entry[3] for entry in held)};",
        f"localparam string HELD_NAME [HELD] = {names(entry[4] for entry in held)};",
        f"localparam int RESETS = {len(resets)};",
        f"localparam string RESET_NAME [RESETS] = {names(resets)};",
        "wire [HELD-1:0] held_q;",
        "wire [RESETS-1:0] reset_nets;",
    ]
    for index, entry in enumerate(held):
        lines.append(f"assign held_q[{index}] = {reference(netlist.pins[entry[4]]['Q'])};")
    for index, net in enumerate(resets):
        lines.append(f"assign reset_nets[{index}] = {reference(net)};")
    with open(arguments.include, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"Wrote {arguments.include}")


if __name__ == "__main__":
    main()
