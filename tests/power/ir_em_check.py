#!/usr/bin/env python3
"""Static IR drop and current density of the core supplies against their limits."""

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

BIN = 20.0
TOLERANCE = 0.002


def read_limits(tech_lef):
    """Layers in order with their type and DC current density limit."""
    layers = []
    text = open(tech_lef).read()
    for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", body, re.M)
        layers.append((match.group(1), kind.group(1) if kind else None, float(limit.group(1)) if limit else None))
    return layers


def cut_between(layers):
    """Cut layer between each pair of adjacent routing layers."""
    between = {}
    routing = None
    cut = None
    for name, kind, _ in layers:
        if kind == "ROUTING":
            if routing and cut:
                between[(routing, name)] = cut
            routing = name
            cut = None
        elif kind == "CUT" and routing:
            cut = name
    return between


class Boxes:
    """Boxes on a grid of bins, found by a point."""

    def __init__(self):
        self.items = []
        self.bins = defaultdict(list)

    def add(self, box, data):
        index = len(self.items)
        self.items.append((box, data))
        x1, y1, x2, y2 = box
        for i in range(int(x1 // BIN), int(x2 // BIN) + 1):
            for j in range(int(y1 // BIN), int(y2 // BIN) + 1):
                self.bins[(i, j)].append(index)

    def holding(self, x, y):
        found = []
        for index in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            (x1, y1, x2, y2), _ = self.items[index]
            if x1 - TOLERANCE <= x <= x2 + TOLERANCE and y1 - TOLERANCE <= y <= y2 + TOLERANCE:
                found.append(index)
        return found


def read_spokes(path, net):
    """Boxes of the net's supply spokes by layer, from the slits ECO's table of shapes."""
    spokes = defaultdict(list)
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["net"] == net:
                spokes[row["layer"]].append(tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2")))
    return spokes


def piece_widths(pieces, wires):
    """Width of metal across the current that carries each wire piece.

    A wide shape is solved as parallel lines, and the lines of different columns of the solution
    need not line up. A piece carries the metal up to halfway to the nearest line on either side
    that runs beside it, that is, whose piece spans along the current overlap its own span; on a
    side with no such line it carries the metal up to the shape's edge. Lines that lie close by
    but run beside other stretches of the shape do not narrow the piece.
    """
    groups = defaultdict(lambda: defaultdict(list))
    for layer, shape, along, line, span, _, _, _ in pieces:
        groups[(layer, shape, along)][line].append(span)
    ordered = {}
    for key, lines in groups.items():
        for spans in lines.values():
            spans.sort()
        ordered[key] = sorted(lines)

    def beside(spans, span):
        # Spans of one line do not overlap each other, so the one starting last before the
        # piece's end is the only candidate that can reach past the piece's start
        index = bisect.bisect_left(spans, (span[1] - TOLERANCE,)) - 1
        return index >= 0 and spans[index][1] > span[0] + TOLERANCE

    widths = []
    for layer, shape, along, line, span, _, _, _ in pieces:
        x_low, y_low, x_high, y_high = wires[layer].items[shape][0]
        start, end = (y_low, y_high) if along == "x" else (x_low, x_high)
        lines = groups[(layer, shape, along)]
        values = ordered[(layer, shape, along)]
        position = bisect.bisect_left(values, line)
        for other in reversed(values[:position]):
            if beside(lines[other], span):
                start = (other + line) / 2
                break
        for other in values[position + 1:]:
            if beside(lines[other], span):
                end = (line + other) / 2
                break
        widths.append(max(end - start, TOLERANCE))
    return widths


def check_net(net, folder, layers, share, report, spokes_file=None):
    """Judge every wire piece and via array of one net. Returns the failures."""
    limit = {name: value for name, _, value in layers if value is not None}
    between = cut_between(layers)

    # Grid shapes and the landings that stand in for the pads' rails
    wires = defaultdict(Boxes)
    vias = defaultdict(Boxes)
    landings = defaultdict(Boxes)
    with open(f"{folder}/shapes.csv") as handle:
        for row in csv.DictReader(handle):
            if row["net"] != net:
                continue
            box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            if row["kind"] == "via":
                vias[row["layer"]].add(box, int(row["cuts"]))
            else:
                wires[row["layer"]].add(box, row["kind"])
    pads = []
    with open(f"{folder}/landings.csv") as handle:
        for row in csv.DictReader(handle):
            if row["net"] == net:
                box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
                if row["layer"] == "pad":
                    pads.append((row["pad"], box))
                else:
                    landings[row["layer"]].add(box, None)
    pad_current = defaultdict(float)

    def inside(box, x, y):
        return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE

    # Sort the solver's pieces into wire pieces on a grid shape and via pieces in an array
    pieces = []
    via_current = defaultdict(float)
    skipped = defaultdict(int)
    with open(f"{folder}/{net.lower()}.current.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            current = abs(float(current))

            # A pad's current leaves the pad and its bar through the pieces that cross their outline
            for pad, box in pads:
                if inside(box, x0, y0) != inside(box, x1, y1):
                    pad_current[pad] += current
            if layer0 != layer1:
                pair = (layer0, layer1) if (layer0, layer1) in between else (layer1, layer0)
                cut = between.get(pair)
                if cut is None:
                    skipped["via between layers that are not adjacent"] += 1
                    continue
                if landings[cut].holding(x0, y0) or landings[cut].holding(x1, y1):
                    skipped["landing"] += 1
                    continue
                found = vias[cut].holding(x0, y0) or vias[cut].holding(x1, y1)
                if not found:
                    skipped["via piece outside the grid (cell or memory pin)"] += 1
                    continue
                via_current[(cut, found[0])] += current
                continue
            if landings[layer0].holding(x0, y0) and landings[layer0].holding(x1, y1):
                skipped["landing"] += 1
                continue
            if abs(y0 - y1) < TOLERANCE:
                along = "x"
            elif abs(x0 - x1) < TOLERANCE:
                along = "y"
            else:
                skipped["slanted piece"] += 1
                continue
            held = set(wires[layer0].holding(x0, y0)) & set(wires[layer0].holding(x1, y1))
            if not held:
                skipped["wire piece outside the grid (cell or memory pin)"] += 1
                continue

            # Of overlapping shapes, the widest across the current carries it
            def across(index):
                x_low, y_low, x_high, y_high = wires[layer0].items[index][0]
                return (y_high - y_low) if along == "x" else (x_high - x_low)

            shape = max(held, key=across)
            line = y0 if along == "x" else x0
            span = (min(x0, x1), max(x0, x1)) if along == "x" else (min(y0, y1), max(y0, y1))
            pieces.append((layer0, shape, along, line, span, current, (x0 + x1) / 2, (y0 + y1) / 2))

    widths = piece_widths(pieces, wires)

    # Worst piece of each layer, in mA per um of width or mA per cut, against its share of the limit
    worst = {}
    counted = defaultdict(int)
    over = defaultdict(int)
    for (layer, shape, along, line, span, current, x, y), width in zip(pieces, widths):
        density = 1000.0 * current / width
        allowed = share * limit[layer]
        counted[layer] += 1
        if density > allowed:
            over[layer] += 1
        if layer not in worst or density / allowed > worst[layer][0]:
            worst[layer] = (density / allowed, density, allowed, f"{current * 1000.0:.3f} mA over {width:.2f} um", x, y)
    for (cut, index), current in via_current.items():
        box, cuts = vias[cut].items[index]
        density = 1000.0 * current / cuts
        allowed = share * limit[cut]
        counted[cut] += 1
        if density > allowed:
            over[cut] += 1
        if cut not in worst or density / allowed > worst[cut][0]:
            worst[cut] = (density / allowed, density, allowed, f"{current * 1000.0:.3f} mA over {cuts} cuts",
                          (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    failures = 0
    order = [name for name, _, _ in layers]
    report.append(f"Pad currents of {net}: " + ", ".join(f"{pad} {1000.0 * current:.1f} mA"
                                                      for pad, current in sorted(pad_current.items())))
    report.append(f"Current density of {net}, allowed {share * 100:.0f}% of the technology's DC limit; "
                  f"'use' is the share of the allowed density, 'of limit' the share of the DC limit")
    report.append(f"  {'layer':<10} {'pieces':>8} {'worst':>9} {'allowed':>9} {'use':>6} {'of limit':>9}  "
                  f"{'where (um)':<20} carried")
    for layer in sorted(worst, key=order.index):
        use, density, allowed, carried, x, y = worst[layer]
        unit = "mA/cut" if layer in vias else "mA/um"
        verdict = "FAIL" if over[layer] else "pass"
        report.append(f"  {layer:<10} {counted[layer]:>8} {density:>9.3f} {allowed:>9.3f} {use * 100:>5.0f}% "
                      f"{use * share * 100:>8.0f}%  ({x:.1f}, {y:.1f}){'':<4} {carried} {unit} {verdict}")
        if over[layer]:
            failures += 1
            report.append(f"FAIL current density {net} {layer}: {over[layer]} of {counted[layer]} pieces over "
                          f"{allowed:.3f} {unit}, worst {density:.3f} at ({x:.1f}, {y:.1f})")

    # The supply spokes' own metal, where a table of their shapes is given
    if spokes_file:
        spokes = read_spokes(spokes_file, net)
        if not spokes:
            failures += 1
            report.append(f"FAIL current density {net}: no spoke of the net in {spokes_file}")
        for layer in sorted(spokes, key=order.index):
            found = None
            count = 0
            for (piece_layer, shape, along, line, span, current, x, y), width in zip(pieces, widths):
                # A piece of a spoke is carried by a shape that lies inside a spoke's box
                if piece_layer != layer:
                    continue
                x_low, y_low, x_high, y_high = wires[layer].items[shape][0]
                if not any(inside(box, x_low, y_low) and inside(box, x_high, y_high) for box in spokes[layer]):
                    continue
                count += 1
                density = 1000.0 * current / width
                if found is None or density > found[0]:
                    found = (density, f"{current * 1000.0:.3f} mA over {width:.2f} um", x, y)
            if found is None:
                failures += 1
                report.append(f"FAIL current density {net}: no piece of the solution in the spokes on {layer}")
                continue
            density, carried, x, y = found
            allowed = share * limit[layer]
            report.append(f"  spokes' {layer} ({count} pieces): worst {density:.3f} mA/um, {100.0 * density / allowed:.0f}% "
                          f"of the allowed, {100.0 * density / limit[layer]:.0f}% of the DC limit, at ({x:.1f}, {y:.1f}), "
                          f"{carried}")
    for reason, count in sorted(skipped.items()):
        report.append(f"  not judged: {count} pieces, {reason}")
    if not pieces or not via_current:
        failures += 1
        report.append(f"FAIL current density {net}: no wire or via piece was matched to the grid")
    return failures


def check_drop(net, folder, supply, limit_pct, report):
    """Worst static drop of one net at the cells' pins."""
    worst = None
    with open(f"{folder}/{net.lower()}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        report.append(f"FAIL IR drop {net}: no pin voltage")
        return 1
    drop, instance, x, y = worst
    percent = 100.0 * drop / supply
    verdict = "FAIL" if percent > limit_pct else "PASS"
    report.append(f"{verdict} IR drop {net}: {drop * 1000.0:.2f} mV, {percent:.2f}% of {supply:.2f} V "
                  f"(limit {limit_pct:.2f}%), at {instance} ({x:.1f}, {y:.1f})")
    return 1 if verdict == "FAIL" else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the grid solution")
    parser.add_argument("tech_lef", help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("report", help="report file to write")
    parser.add_argument("--drop-pct", type=float, required=True, help="IR drop limit in percent of the supply")
    parser.add_argument("--density-share", type=float, required=True, help="share of the DC current limit")
    parser.add_argument("--spokes", help="table of the supply spokes' shapes (net, layer, box in um) whose "
                        "worst density is given by layer")
    arguments = parser.parse_args()

    figures = {}
    memories = []
    with open(f"{arguments.folder}/power.txt") as handle:
        for line in handle:
            words = line.split()
            if words[0] == "memory_mw":
                memories.append((words[1], float(words[2])))
            else:
                figures[words[0]] = float(words[1])
    supply = figures["supply_v"]

    report = [
        f"Power grid at {figures['scale']:.2f} times the peak workload, typical corner",
        f"  standard cells, workload window of {figures['window_ns']:.0f} ns: {figures['cells_mw']:.2f} mW",
        f"  memories at one access per cycle: {figures['memories_mw']:.2f} mW",
    ]
    for name, power in memories:
        report.append(f"    {name:<34} {power:6.2f} mW")
    report.append(f"  analysed: {figures['analysed_mw']:.2f} mW, {figures['analysed_mw'] / supply:.1f} mA")
    if figures["tree_buffers"] == 0:
        report.append("  note: the layout has no clock tree, so each clock gate drives its whole branch alone")

    failures = 0
    for net in ("VDD", "VSS"):
        print(f"Check {net}", flush=True)
        failures += check_drop(net, arguments.folder, supply, arguments.drop_pct, report)
    for net in ("VDD", "VSS"):
        failures += check_net(net, arguments.folder, read_limits(arguments.tech_lef), arguments.density_share, report,
                              arguments.spokes)
    report.append("IR EM PASS" if failures == 0 else f"IR EM FAIL ({failures} checks)")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
